// Capture and schedule tests
#include <vector>

#include "harness.hpp"
#include "lms/capture.hpp"
#include "lms/schedule.hpp"
#include "txc/banks.hpp"
#include "txc/io.hpp"

using namespace txc;

namespace {

// Steps the schedule over a per-sample enable pattern of one branch and
// returns the samples at which it triggered
struct Trace {
    std::vector<int> triggers, filled, skipped, cancelled, select_changes;
    std::vector<CaptureSetup> setups;
    std::vector<CancelReason> reasons;
    std::vector<bool> hold;
};

ScheduleConfig one_branch(int branch)
{
    ScheduleConfig config;
    config.branches = uint8_t(1 << branch);
    config.settle = 3;
    config.timeout = 1;
    return config;
}

// Enable pattern: on for on_length samples every period, starting at phase
bool pattern_on(int n, int period, int on_length, int phase)
{
    return n >= phase && (n - phase) % period < on_length;
}

}  // namespace

TEST(capture_words_and_meta)
{
    BranchModel model;
    BranchParams params = default_params(2);
    model.set_params(params);
    uint32_t words[ParamBanks::kWords];
    for (int w = 0; w < ParamBanks::kWords; ++w)
        words[w] = uint32_t(w * 4099 + 7) & ParamBanks::kWordMask;

    CaptureUnit unit;
    CaptureSetup setup;
    setup.branch = 2;
    setup.wake_number = 2;
    setup.offset = 5;
    setup.pre_delay = 3;
    setup.sequence = 9;
    unit.arm(setup);

    // Two wakes at 10 and 40; the window starts 5 samples after the second
    int first = -1;
    for (int n = 0; n < 5000; ++n) {
        bool on = pattern_on(n, 30, 20, 10);
        for (int k = 0; k < kStates; ++k)
            model.set_state(k, uint64_t(n) * 1000 + uint64_t(k));
        model.set_last_on(n > 0 && pattern_on(n - 1, 30, 20, 10));
        bool before = unit.filling();
        unit.reference(model, n / 100 % 2, Sample{int16_t(n), int16_t(-n)}, on, on, n % 50 == 0,
                       uint8_t(n / 7), words);
        if (!before && unit.filling())
            first = n;
        unit.observe(Sample{int16_t(n & 0x7FF), int16_t(-(n & 0x3FF))});
    }
    CHECK_EQ(first, 45);
    CHECK(unit.full());
    Capture capture = unit.take();
    CHECK_EQ(capture.first_sample, 45);
    CHECK_EQ(capture.commits, 45 / 7);

    // Meta words as the capture RAM holds them
    for (int w = 0; w < ParamBanks::kWords; ++w)
        CHECK_EQ(meta_word(capture, w), words[w]);
    for (int k = 0; k < kStates; ++k)
        CHECK_EQ(meta_word(capture, 64 + k), 45 * 1000 + k);
    CHECK_EQ(meta_word(capture, 74), 1);
    CHECK_EQ(meta_word(capture, 75), 2);
    CHECK_EQ(meta_word(capture, 76), 45 / 7);
    CHECK_EQ(meta_word(capture, 77), 2);
    CHECK_EQ(meta_word(capture, 78), 5);
    CHECK_EQ(meta_word(capture, 79), 9);

    // Reference and observation words, the observation from pre_delay on
    const ReferenceWord& word = capture.reference[100];
    CHECK_EQ(reference_word(word), uint64_t(uint16_t(145)) | uint64_t(uint16_t(-145)) << 16 |
                                       uint64_t(pattern_on(145, 30, 20, 10)) * (3ull << 32) |
                                       uint64_t(145 % 50 == 0) << 34 | uint64_t(1) << 35);
    CHECK_EQ(observation_word(capture.observation[0]),
             uint32_t(48 & 0xFFF) << 12 | uint32_t(-48 & 0xFFF));
}

TEST(capture_cancel)
{
    BranchModel model;
    CaptureUnit unit;
    CaptureSetup setup;
    unit.arm(setup);
    unit.reference(model, 0, Sample(), true, true, false);
    CHECK(unit.filling());
    unit.cancel();
    CHECK(unit.phase() == CaptureUnit::Phase::Idle);
    for (int n = 0; n < 5000; ++n) {
        unit.reference(model, 0, Sample(), n % 20 < 10, true, false);
        unit.observe(Sample());
    }
    CHECK(!unit.full());
}

// A capture keeps the set it was taken under when the bank is rewritten
// while the capture waits for the engine
TEST(capture_keeps_copy_after_rewrite)
{
    ParamBanks banks;
    BranchParams old_set = default_params(1);
    banks.load(0, old_set);
    BranchModel model;
    model.set_params(banks.to_params());
    CaptureUnit unit;
    CaptureSetup setup;
    unit.arm(setup);

    uint32_t words[ParamBanks::kWords];
    for (int w = 0; w < ParamBanks::kWords; ++w)
        words[w] = banks.read(banks.active(), w);
    for (int n = 0; n < 4200 && !unit.full(); ++n) {
        unit.reference(model, banks.active(), Sample(), true, true, false, 0, words);
        unit.observe(Sample());
    }
    CHECK(unit.full());

    // Swap in bank 1, then rewrite bank 0 before the engine takes the capture
    for (int w = 0; w < ParamBanks::kWords; ++w)
        CHECK(banks.write(Writer::Host, w, 17));
    CHECK(banks.commit(Writer::Host));
    CHECK(banks.symbol_start());
    for (int w = 0; w < ParamBanks::kWords; ++w)
        CHECK(banks.write(Writer::Host, w, 99));
    Capture capture = unit.take();
    CHECK(capture.params == old_set);
    for (int w = 0; w < ParamBanks::kWords; ++w)
        CHECK_EQ(capture.words[w], words[w]);
}

TEST(schedule_refuses_bad_settings)
{
    CaptureSchedule schedule;
    ScheduleConfig config;
    config.wake_number = 0;
    CHECK(!schedule.start(config));
    config = ScheduleConfig();
    config.branches = 0;
    CHECK(!schedule.start(config));
    config = ScheduleConfig();
    config.offset_count = 9;
    CHECK(!schedule.start(config));
    config = ScheduleConfig();
    CHECK(schedule.start(config));
    CHECK(!schedule.start(config));
    schedule.stop();
    CHECK(schedule.start(config));
}

// Select, settle, wake count and offset on one branch
TEST(schedule_trigger_timing)
{
    CaptureSchedule schedule;
    ScheduleConfig config = one_branch(3);
    config.wake_number = 2;
    config.offset_count = 2;
    config.offsets[0] = 0;
    config.offsets[1] = 4;
    CHECK(schedule.start(config));

    Trace trace;
    int select_at = -1;
    bool window_done = false;
    int trigger_at = -1;
    for (int n = 0; n < 20000; ++n) {
        CaptureSchedule::Inputs in;
        bool on = pattern_on(n, 100, 60, 20);
        in.on = uint8_t(on << 3);
        in.select_seen = select_at < 0 || n >= select_at + 2;
        in.observation_done = window_done;
        CaptureSchedule::Outputs out = schedule.step(in);
        if (out.select_change) {
            select_at = n;
            trace.select_changes.push_back(n);
        }
        if (out.trigger) {
            trace.triggers.push_back(n);
            trace.setups.push_back(out.setup);
            trigger_at = n;
            window_done = false;
        }
        if (out.filled) {
            trace.filled.push_back(n);
            window_done = false;
        }
        if (trigger_at >= 0 && n == trigger_at + 4096 + 8)
            window_done = true;
        trace.hold.push_back(out.hold);
    }

    // Select at sample 0, seen at 2, settle over 3..5, wakes count from 6:
    // wakes at 20 and 120, so the first capture starts at 120
    CHECK_EQ(trace.select_changes.size(), 1);
    CHECK_EQ(trace.select_changes[0], 0);
    if (trace.triggers.size() < 2 || trace.filled.empty()) {
        CHECK(false);
        return;
    }
    CHECK_EQ(trace.triggers[0], 120);
    CHECK_EQ(trace.setups[0].offset, 0);
    CHECK_EQ(trace.setups[0].sequence, 0);
    CHECK_EQ(trace.filled[0], 120 + 4096 + 9);

    // The hold covers the samples after the trigger up to the filled one
    CHECK(!trace.hold[119]);
    CHECK(trace.hold[120]);
    CHECK(trace.hold[size_t(trace.filled[0]) - 1]);
    CHECK(!trace.hold[size_t(trace.filled[0])]);

    // Next entry: settle 3 after the fill, then the second wake after it,
    // with the second offset of the table
    int filled = trace.filled[0];
    int wait_from = filled + 1 + 4;
    int wakes = 0, expected = -1;
    for (int n = wait_from; n < 20000 && expected < 0; ++n)
        if (pattern_on(n, 100, 60, 20) && !pattern_on(n - 1, 100, 60, 20) && ++wakes == 2)
            expected = n + 4;
    CHECK_EQ(trace.triggers[1], expected);
    CHECK_EQ(trace.setups[1].offset, 4);
    CHECK_EQ(trace.setups[1].sequence, 1);
    CHECK_EQ(schedule.started(), int(trace.triggers.size()));
}

// A branch without wakes is skipped after the timeout, and the next branch
// runs
TEST(schedule_timeout_moves_on)
{
    CaptureSchedule schedule;
    ScheduleConfig config;
    config.branches = 0x21;
    config.settle = 0;
    config.timeout = 2;
    CHECK(schedule.start(config));
    int skipped_at = -1, trigger_at = -1, trigger_branch = -1;
    for (int n = 0; n < 10000 && trigger_at < 0; ++n) {
        CaptureSchedule::Inputs in;
        in.on = uint8_t(pattern_on(n, 300, 100, 50) << 5);
        CaptureSchedule::Outputs out = schedule.step(in);
        if (out.skipped) {
            skipped_at = n;
            CHECK(out.reason == CancelReason::TriggerTimeout);
        }
        if (out.trigger) {
            trigger_at = n;
            trigger_branch = out.setup.branch;
        }
    }

    // The select changes at sample 0 and is seen at 1, and branch 0 waits
    // from sample 2, so the timeout of 2,048 samples ends at sample 2,049
    CHECK_EQ(skipped_at, 2049);
    CHECK_EQ(schedule.skipped(), 1);
    CHECK(schedule.last_reason() == CancelReason::TriggerTimeout);
    CHECK_EQ(trigger_branch, 5);
    CHECK_EQ(trigger_at, 2150);
}

// A trip cancels a filling capture and sends the select again at re-arm;
// a trip while waiting only restarts the entry
TEST(schedule_trip)
{
    CaptureSchedule schedule;
    ScheduleConfig config = one_branch(1);
    config.settle = 0;
    CHECK(schedule.start(config));
    int changes = 0, cancel_at = -1;
    for (int n = 0; n < 2000; ++n) {
        CaptureSchedule::Inputs in;
        in.on = uint8_t(pattern_on(n, 200, 100, 10) << 1);
        in.armed = !(n >= 500 && n < 520) && !(n >= 900 && n < 905);
        CaptureSchedule::Outputs out = schedule.step(in);
        changes += out.select_change;
        if (out.cancelled) {
            if (cancel_at < 0)
                cancel_at = n;
            CHECK(out.reason == CancelReason::Trip);
        }
    }

    // Captures start at 210, 610 and 1010; the first two are cancelled by
    // the trips at 500 and 900, and each re-arm sends the select again
    CHECK_EQ(cancel_at, 500);
    CHECK_EQ(schedule.cancelled(), 2);
    CHECK_EQ(schedule.started(), 3);
    CHECK_EQ(changes, 3);
}

// An observation window that fails or never ends cancels the capture
TEST(schedule_window_failures)
{
    for (int failing = 0; failing < 2; ++failing) {
        CaptureSchedule schedule;
        ScheduleConfig config = one_branch(0);
        config.settle = 0;
        CHECK(schedule.start(config));
        int trigger_at = -1, cancel_at = -1;
        CancelReason reason = CancelReason::None;
        for (int n = 0; n < 20000 && cancel_at < 0; ++n) {
            CaptureSchedule::Inputs in;
            in.on = uint8_t(pattern_on(n, 200, 100, 10));
            in.observation_done = failing && trigger_at >= 0 && n >= trigger_at + 50;
            in.observation_failed = in.observation_done;
            CaptureSchedule::Outputs out = schedule.step(in);
            if (out.trigger)
                trigger_at = n;
            if (out.cancelled) {
                cancel_at = n;
                reason = out.reason;
            }
        }
        if (failing) {
            CHECK_EQ(cancel_at, trigger_at + 50);
            CHECK(reason == CancelReason::ObservationLost);
        } else {
            CHECK_EQ(cancel_at, trigger_at + kFillTimeout);
            CHECK(reason == CancelReason::FillTimeout);
        }
    }
}

// Branches in turn, each with its own place in the offset table
TEST(schedule_round_robin)
{
    CaptureSchedule schedule;
    ScheduleConfig config;
    config.branches = 0x86;
    config.settle = 0;
    config.offset_count = 3;
    config.offsets[0] = 1;
    config.offsets[1] = 2;
    config.offsets[2] = 3;
    CHECK(schedule.start(config));
    std::vector<CaptureSetup> setups;
    int trigger_at = -1;
    for (int n = 0; n < 200000 && setups.size() < 9; ++n) {
        CaptureSchedule::Inputs in;
        in.on = uint8_t(pattern_on(n, 150, 80, 0) ? 0xFF : 0);
        in.observation_done = trigger_at >= 0 && n > trigger_at + 4100;
        CaptureSchedule::Outputs out = schedule.step(in);
        if (out.trigger) {
            setups.push_back(out.setup);
            trigger_at = n;
        }
    }
    CHECK_EQ(setups.size(), 9);
    static const int branches[9] = {1, 2, 7, 1, 2, 7, 1, 2, 7};
    static const int offsets[9] = {1, 1, 1, 2, 2, 2, 3, 3, 3};
    for (size_t k = 0; k < setups.size() && k < 9; ++k) {
        CHECK_EQ(setups[k].branch, branches[k]);
        CHECK_EQ(setups[k].offset, offsets[k]);
        CHECK_EQ(setups[k].sequence, int(k));
    }
}

// A stop cancels a filling capture; nothing runs until the next start
TEST(schedule_stop)
{
    CaptureSchedule schedule;
    ScheduleConfig config = one_branch(4);
    config.settle = 0;
    CHECK(schedule.start(config));
    bool stopped = false;
    for (int n = 0; n < 3000; ++n) {
        CaptureSchedule::Inputs in;
        in.on = uint8_t(pattern_on(n, 100, 50, 5) << 4);
        CaptureSchedule::Outputs out = schedule.step(in);
        if (schedule.state() == CaptureSchedule::State::Fill && !stopped) {
            CaptureSchedule::Outputs end = schedule.stop();
            CHECK(end.cancelled);
            CHECK(end.reason == CancelReason::Stop);
            stopped = true;
        }
        if (stopped)
            CHECK(!out.trigger || n == 5);
    }
    CHECK(stopped);
    CHECK(!schedule.running());
    CHECK_EQ(schedule.cancelled(), 1);
    CHECK_EQ(schedule.started(), 1);
}
