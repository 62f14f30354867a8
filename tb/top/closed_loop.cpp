// Closed loop through the pins
#include "closed_loop.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vtop.h"
#include "lms/capture.hpp"
#include "lms/engine.hpp"
#include "lms/schedule.hpp"
#include "pa/amplifier.hpp"
#include "pa/observation.hpp"
#include "txc/io.hpp"
#include "txc/study.hpp"

namespace tb {

namespace {

// One sample time at the lookahead output
struct Record {
    bool valid = false;
    txc::Sample x[txc::kBranches];
    txc::Sample y[txc::kBranches];
    uint8_t en[4] = {};
    uint8_t permit = 0;
    bool start = false;
};

// Converter group waiting for its slot
struct Arrival {
    uint64_t slot;
    txc::Group group;
    uint8_t en[4];
};

// Schedule entry seen at the pins
struct Entry {
    int branch = 0;
    int offset = 0;
    uint64_t wait_low = 0;
    uint64_t wait_high = 0;
    std::vector<uint64_t> triggers;
    bool closed = false;
};

struct Building {
    size_t entry;
    uint64_t trigger;
    txc::Capture capture;
    int count = 0;
};

struct Candidate {
    uint64_t trigger;
    size_t capture;
    int delta;
    txc::FitResult fit;
    std::shared_ptr<txc::LmsEngine> engine;
    uint32_t words[txc::ParamBanks::kWords];
};

// Candidate captures of one entry
struct FitJob {
    size_t entry;
    int branch;
    std::vector<txc::Capture> captures;
    std::vector<std::vector<txc::Sample>> observations;
    std::vector<std::vector<bool>> observed;   // the converter board showed the branch
    int delta_low = 0, delta_high = 0;
    std::vector<Candidate> candidates;
    bool computed = false;
    bool committed = false;
    bool resolved = false;
    Candidate accepted;
};

// Lookahead output within a group time
constexpr double kLookaheadOffset = 14 * kCyclePs;

// The model path runs this many groups behind the baseband, so that a commit
// seen in clk_bb reaches it before the slot it applies to
constexpr size_t kMirrorDelay = 8;

class ClosedLoop {
public:
    ClosedLoop(Fixture& top, const txc::StudyCases& cases, bool long_run);

    void set_up();
    void run();
    void report();

private:
    // Model path
    void sent(const Baseband::Sent& sent);
    void process(const Baseband::Sent& sent);
    void capture_step(uint64_t slot, const Record& record, const uint64_t pre_state[][txc::kStates],
                      const bool pre_last_on[]);
    uint64_t slot_at(uint64_t time) const;
    int64_t source_slot(uint64_t time) const;
    const Record* record(uint64_t slot) const;

    // Pins
    void converter_group(const Receiver::Group& group);
    void select_seen(const Receiver::Group& group);
    void observed(const Receiver::Group& group, uint32_t word, int branch);
    void compare(const Arrival& arrival);
    bool clock_rose(const char* clock, int& last);
    void watch_claim();
    void commit_seen(int branch);

    // Host
    uint32_t poll(uint16_t address, uint32_t mask, uint32_t want, uint64_t timeout, const char* what);
    void converter_control(uint32_t value);
    void train_observation();
    void load_cold_start();
    void set_engine();
    void start_schedule();
    void open_entry(uint64_t low, uint64_t high);

    // Fits
    void gather();
    void compute(FitJob& job, const txc::LmsEngine& base);
    void resolve();
    void read_back();

    Fixture& top_;
    const txc::StudyCases& cases_;
    bool long_run_;
    txc::LmsConfig config_;
    int first_wake_, last_wake_;
    long fit_limit_;
    uint64_t limit_ps_;

    // Model path state
    ModelPath path_;
    bool up_ = false;
    int training_ = 0;
    std::deque<Baseband::Sent> waiting_;
    std::deque<std::pair<uint64_t, uint64_t>> sent_times_;
    std::deque<txc::Group> line_;
    std::deque<Record> records_;
    uint64_t records_base_ = 0;
    uint64_t last_slot_ = 0;
    bool any_slot_ = false;
    struct Action {
        uint64_t slot;
        std::function<void()> apply;
    };
    std::deque<Action> actions_;

    // Traffic and meters
    std::unique_ptr<txc::StudyTraffic> traffic_;
    bool in_traffic_ = false;
    int idle_left_ = 0;
    bool traffic_started_ = false;
    uint64_t traffic_slot_ = 0;
    txc::LoopTraffic traced_;
    txc::WakeMeter model_meter_[txc::kBranches];
    txc::WakeMeter pin_meter_[txc::kBranches];
    std::unique_ptr<txc::Amplifier> model_amplifier_[txc::kBranches];
    std::unique_ptr<txc::Amplifier> pin_amplifier_[txc::kBranches];
    txc::BranchSetup setup_[txc::kBranches];
    std::deque<Arrival> arrivals_;
    uint64_t pins_compared_ = 0;
    long pin_mismatches_ = 0;

    // Schedule entries and captures
    std::vector<Entry> entries_;
    int cursor_[txc::kBranches] = {};
    int select_ = 0;
    uint8_t last_en_ = 0;
    bool schedule_running_ = false;
    std::deque<Building> building_;
    std::deque<int8_t> observation_branch_;
    std::deque<txc::Sample> observation_sample_;
    int64_t observation_base_ = -1;
    std::deque<FitJob> jobs_;
    std::shared_ptr<txc::LmsEngine> engine_;
    bool delta_known_ = false;
    int delta_ = 0;

    // Capture words as the engine reads them, one set a fit
    struct ReadWords {
        std::map<int, uint64_t> reference, observation, meta;
        long conflicts = 0;
    };
    void watch_engine();
    long compare_capture(const FitJob& job, const Candidate& chosen, const ReadWords& words, bool report);
    int lms_clock_ = 0;
    bool ready_history_[2] = {};
    int address_history_[2] = {};
    int meta_history_[2] = {};
    ReadWords reading_;
    std::deque<ReadWords> read_;

    // Engine at the pins and the claim
    bool watching_ = false;
    int last_clock_ = 0;
    uint32_t claim_words_[txc::kBranches][txc::ParamBanks::kWords];
    uint64_t claim_written_[txc::kBranches] = {};
    long fits_seen_ = 0;
    long commits_ = 0;
    long accepted_writes_[txc::kBranches] = {};
    long fits_[txc::kBranches] = {};
    long status_count_[txc::kBranches][txc::kFitStatuses] = {};
    struct Readback {
        uint64_t due;
        int branch;
        uint32_t words[txc::ParamBanks::kWords];
    };
    std::deque<Readback> readbacks_;
    uint64_t underruns_ = 0;
};

ClosedLoop::ClosedLoop(Fixture& top, const txc::StudyCases& cases, bool long_run)
    : top_(top), cases_(cases), long_run_(long_run)
{
    config_.target_gain = target_gain_field(cases);
    first_wake_ = int(plusarg_int("first_wake", 200));
    last_wake_ = int(plusarg_int("last_wake", 400));
    fit_limit_ = plusarg_int("loop_fits", 0);
    limit_ps_ = uint64_t(plusarg_int("loop_ms", 200)) * 1000 * kUs;
    for (int b = 0; b < txc::kBranches; ++b) {
        model_meter_[b].first_wake = pin_meter_[b].first_wake = first_wake_;
        model_meter_[b].last_wake = pin_meter_[b].last_wake = last_wake_;
        setup_[b] = txc::make_setup(b, cases);
        model_amplifier_[b].reset(new txc::Amplifier(setup_[b].amplifier));
        pin_amplifier_[b].reset(new txc::Amplifier(setup_[b].amplifier));
    }
    engine_ = std::make_shared<txc::LmsEngine>(config_);
    size_t expected = long_run ? 4000000 : 400000;
    for (int b = 0; b < txc::kBranches; ++b)
        traced_.x[b].reserve(expected);
    traced_.en.reserve(expected);
    traced_.permit.reserve(expected);
    traced_.start.reserve(expected);

    // Keep the scoreboard's baseband hook
    std::function<void(const Baseband::Sent&)> scoreboard = top.baseband.on_sent;
    top.baseband.on_sent = [this, scoreboard](const Baseband::Sent& group) {
        scoreboard(group);
        sent(group);
    };

    // See select changes before the scoreboard
    top.receiver.on_group.insert(top.receiver.on_group.begin(),
                                 [this](const Receiver::Group& group) { select_seen(group); });
    top.receiver.on_group.push_back([this](const Receiver::Group& group) { converter_group(group); });
    top.obs_board.on_word = [this](const Receiver::Group& group, uint32_t word, int branch) {
        observed(group, word, branch);
    };
    top.bench.on_eval([this] {
        watch_claim();
        watch_engine();
    });

    // Repeat the fixture's power-up settings
    path_.set_lead(top.settings.lead);
    path_.set_hold(top.settings.hold);
    for (int b = 0; b < txc::kBranches; ++b) {
        uint32_t words[txc::ParamBanks::kWords];
        txc::ParamBanks::params_to_words(txc::default_params(b), words);
        for (int w = 0; w < txc::ParamBanks::kWords; ++w)
            if (words[w] != 0)
                path_.banks(b).write(txc::Writer::Host, w, words[w]);
        path_.banks(b).commit(txc::Writer::Host);
    }
}

uint64_t ClosedLoop::slot_at(uint64_t time) const
{
    double target = double(time) - kLookaheadOffset;
    if (sent_times_.empty())
        return 0;
    const auto& last = sent_times_.back();
    if (target > double(last.second))
        return last.first + uint64_t(std::ceil((target - double(last.second)) / kGroupPs));
    auto it = std::lower_bound(sent_times_.begin(), sent_times_.end(), target,
                               [](const std::pair<uint64_t, uint64_t>& slot, double t) { return double(slot.second) < t; });
    return it == sent_times_.end() ? last.first : it->first;
}

// Find the baseband group one latency earlier
int64_t ClosedLoop::source_slot(uint64_t time) const
{
    double target = double(time) - top_.board.map_latency();
    for (auto it = sent_times_.rbegin(); it != sent_times_.rend(); ++it) {
        if (std::fabs(double(it->second) - target) < kGroupPs / 2)
            return int64_t(it->first);
        if (double(it->second) < target - kGroupPs)
            break;
    }
    return -1;
}

const Record* ClosedLoop::record(uint64_t slot) const
{
    if (slot < records_base_ || slot >= records_base_ + records_.size())
        return nullptr;
    return &records_[size_t(slot - records_base_)];
}

void ClosedLoop::sent(const Baseband::Sent& sent)
{
    sent_times_.emplace_back(sent.index, sent.time);
    if (sent_times_.size() > 16384)
        sent_times_.pop_front();
    waiting_.push_back(sent);
    while (waiting_.size() > kMirrorDelay) {
        process(waiting_.front());
        waiting_.pop_front();
    }
}

// Step the model path one group time
void ClosedLoop::process(const Baseband::Sent& sent)
{
    uint64_t k = sent.index;
    while (!actions_.empty() && actions_.front().slot <= k) {
        actions_.front().apply();
        actions_.pop_front();
    }

    // Save the states before the step
    uint64_t pre_state[txc::kBranches][txc::kStates];
    bool pre_last_on[txc::kBranches];
    for (int b = 0; b < txc::kBranches; ++b) {
        for (int s = 0; s < txc::kStates; ++s)
            pre_state[b][s] = path_.model(b).state(s);
        pre_last_on[b] = path_.model(b).last_on();
    }

    ModelPath::Out out{};
    bool training = txc::is_training_group(sent.group, sent.control);
    if (!up_) {
        if (training) {
            ++training_;
        } else if (training_ >= 64) {
            up_ = true;
            path_.link_lock();
        } else {
            training_ = 0;
        }
    }
    txc::Group entering;
    if (up_) {
        training_ = 0;
        out = path_.push(sent.group, sent.control);
        entering = sent.group;
        if (out.framing_loss) {
            up_ = false;
            training_ = 0;
            tally.fail("framing loss in the model path at slot %lu", (unsigned long)k);
        }
    } else {
        out = path_.push_idle();
    }
    line_.push_back(entering);
    if (line_.size() <= size_t(txc::kLookaheadGroups))
        return;
    txc::Group leaving = line_.front();
    line_.pop_front();

    // Take the group that entered one lookahead earlier
    uint64_t slot = k - uint64_t(txc::kLookaheadGroups);
    Record entry;
    entry.valid = out.valid;
    entry.permit = out.permit;
    entry.start = (leaving.payload & txc::kStartFlag) != 0;
    for (int c = 0; c < 4; ++c)
        entry.en[c] = out.en[c];
    for (int b = 0; b < txc::kBranches; ++b) {
        entry.x[b] = out.valid ? leaving.s[b] : txc::Sample{};
        entry.y[b] = out.out.s[b];
    }
    if (!any_slot_)
        records_base_ = slot;
    any_slot_ = true;
    last_slot_ = slot;
    records_.push_back(entry);
    while (records_.size() > 4096) {
        records_.pop_front();
        ++records_base_;
    }

    // Keep the traffic for the static table
    if (traffic_started_ && slot >= traffic_slot_) {
        for (int b = 0; b < txc::kBranches; ++b)
            traced_.x[b].push_back(entry.x[b]);
        traced_.en.push_back(entry.en[0]);
        traced_.permit.push_back(entry.permit);
        traced_.start.push_back(entry.start);
    }

    capture_step(slot, entry, pre_state, pre_last_on);

    // Pair waiting converter groups
    while (!arrivals_.empty() && arrivals_.front().slot <= slot) {
        compare(arrivals_.front());
        arrivals_.pop_front();
    }
}

// Find triggers and fill reference words
void ClosedLoop::capture_step(uint64_t slot, const Record& record, const uint64_t pre_state[][txc::kStates],
                              const bool pre_last_on[])
{
    uint8_t rises = uint8_t(record.en[0] & ~last_en_);
    last_en_ = record.en[0];

    if (!entries_.empty()) {
        Entry& entry = entries_.back();
        int b = entry.branch;
        if (!entry.closed && slot >= entry.wait_low && ((rises >> b) & 1)) {
            entry.triggers.push_back(slot + uint64_t(entry.offset));
            if (slot > entry.wait_high || entry.triggers.size() == 2)
                entry.closed = true;
        }
        for (uint64_t trigger : entry.triggers) {
            if (trigger != slot)
                continue;
            bool known = false;
            for (const Building& building : building_)
                known = known || (building.entry == entries_.size() - 1 && building.trigger == trigger);
            if (known)
                continue;

            // Take the snapshot after any swap
            Building building;
            building.entry = entries_.size() - 1;
            building.trigger = trigger;
            txc::Capture& capture = building.capture;
            capture.branch = b;
            capture.params = path_.model(b).params();
            int active = path_.banks(b).active();
            for (int w = 0; w < txc::ParamBanks::kWords; ++w)
                capture.words[w] = path_.banks(b).read(active, w) & txc::ParamBanks::kWordMask;
            for (int s = 0; s < txc::kStates; ++s)
                capture.state[s] = pre_state[b][s];
            capture.last_on = pre_last_on[b];
            capture.pre_delay = cases_.schedule.pre_delay;
            capture.first_sample = int64_t(trigger);
            capture.commits = 0;
            capture.wake_number = cases_.schedule.wake_number;
            capture.offset = entry.offset;
            capture.sequence = int(building.entry);
            capture.reference.resize(txc::Capture::kLength);
            building_.push_back(std::move(building));
        }
    }

    for (Building& building : building_) {
        if (building.count >= txc::Capture::kLength || slot < building.trigger)
            continue;
        int b = building.capture.branch;
        txc::ReferenceWord& word = building.capture.reference[size_t(building.count++)];
        word.x = record.x[b];
        word.on = (record.en[0] >> b) & 1;
        word.woken = (record.permit >> b) & 1;
        word.start = record.start;
        word.bank = uint8_t(path_.banks(b).active());
    }

    // A swap that the capture holds in the RTL is not held by the references
    for (const Building& building : building_) {
        int b = building.capture.branch;
        if (building.count > 0 && building.count < txc::Capture::kLength &&
            building.capture.reference[size_t(building.count - 1)].bank != building.capture.reference[0].bank)
            tally.fail("branch %d swapped its bank inside its own capture at slot %lu, which the RTL holds", b,
                       (unsigned long)slot);
    }
}

// Compare converter groups with the model path
void ClosedLoop::converter_group(const Receiver::Group& group)
{
    if (!traffic_started_)
        return;
    int64_t slot = source_slot(group.time);
    if (slot < 0)
        return;
    Arrival arrival{uint64_t(slot), group.group, {group.en[0], group.en[1], group.en[2], group.en[3]}};
    if (any_slot_ && uint64_t(slot) <= last_slot_)
        compare(arrival);
    else
        arrivals_.push_back(arrival);
}

void ClosedLoop::compare(const Arrival& arrival)
{
    const Record* entry = record(arrival.slot);
    if (!entry || !entry->valid || arrival.slot < traffic_slot_)
        return;
    ++pins_compared_;
    int differ = -1;
    for (int b = txc::kBranches - 1; b >= 0; --b)
        if (arrival.group.s[b].i != entry->y[b].i || arrival.group.s[b].q != entry->y[b].q)
            differ = b;
    bool enables = std::equal(arrival.en, arrival.en + 4, entry->en);
    if ((differ >= 0 || !enables) && ++pin_mismatches_ <= 5) {
        int b = std::max(differ, 0);
        tally.fail("slot %lu: converter group differs from the closed-loop model path (branch %d %d%+dj, model "
                   "%d%+dj, enables %s)",
                   (unsigned long)arrival.slot, b, arrival.group.s[b].i, arrival.group.s[b].q, entry->y[b].i,
                   entry->y[b].q, enables ? "equal" : "differ");
    }

    // Meter pins and model through separate amplifiers
    int64_t n = int64_t(arrival.slot - traffic_slot_);
    for (int b = 0; b < txc::kBranches; ++b) {
        bool permit = (entry->permit >> b) & 1;
        txc::Complex x(entry->x[b].i, entry->x[b].q);
        bool pin_on = (arrival.en[b / 2] >> b) & 1;
        txc::Complex z = pin_amplifier_[b]->step(txc::Complex(arrival.group.s[b].i, arrival.group.s[b].q), pin_on);
        pin_meter_[b].step(n, pin_on, permit, x, z, setup_[b].target);
        bool on = (entry->en[0] >> b) & 1;
        z = model_amplifier_[b]->step(txc::Complex(entry->y[b].i, entry->y[b].q), on);
        model_meter_[b].step(n, on, permit, x, z, setup_[b].target);
    }
}

// Open an entry at each select change
void ClosedLoop::select_seen(const Receiver::Group& group)
{
    if (!schedule_running_ || !group.control_ok)
        return;
    uint16_t payload = txc::payload_of(group.control);
    if (payload & 0x80)
        return;
    int branch = (payload >> 4) & 7;
    if (branch == select_)
        return;
    select_ = branch;

    // Move the scoreboard's expected payload from this group on. The window
    // is empty and lies behind the groups the scoreboard still holds, so that
    // it neither accepts zeros here nor pairs the groups afresh.
    uint64_t behind = group.time - 20 * kUs;
    top_.board.set_converter_control(false, false, branch, behind + 1, behind);

    int64_t slot = source_slot(group.time);
    int expected = entries_.empty() ? 0 : (entries_.back().branch + 1) % txc::kBranches;
    while (!((cases_.schedule.branches >> expected) & 1))
        expected = (expected + 1) % txc::kBranches;
    tally.check(branch == expected, "observation select moved to branch %d, the schedule's next branch is %d", branch,
                expected);
    if (slot < 0) {
        tally.fail("observation select change at %.3f us has no baseband group", group.time / 1e6);
        return;
    }
    uint64_t settle = uint64_t(cases_.schedule.settle);
    open_entry(uint64_t(slot) + settle - 8, uint64_t(slot) + settle + 40);
}

void ClosedLoop::open_entry(uint64_t low, uint64_t high)
{
    Entry entry;
    entry.branch = entries_.empty() ? 0 : (entries_.back().branch + 1) % txc::kBranches;
    while (!((cases_.schedule.branches >> entry.branch) & 1))
        entry.branch = (entry.branch + 1) % txc::kBranches;
    entry.offset = cases_.schedule.offsets[cursor_[entry.branch]];
    cursor_[entry.branch] = (cursor_[entry.branch] + 1) % cases_.schedule.offset_count;
    entry.wait_low = low;
    entry.wait_high = high;

    // Drop triggers still filling at the next entry
    if (!entries_.empty()) {
        Entry& last = entries_.back();
        last.closed = true;
        std::vector<uint64_t> kept;
        for (uint64_t trigger : last.triggers)
            if (trigger + txc::Capture::kLength <= low)
                kept.push_back(trigger);
        if (kept.size() != last.triggers.size()) {
            last.triggers = kept;
            building_.erase(std::remove_if(building_.begin(), building_.end(),
                                           [&](const Building& building) {
                                               return building.entry == entries_.size() - 1 &&
                                                      std::find(kept.begin(), kept.end(), building.trigger) ==
                                                          kept.end();
                                           }),
                            building_.end());
        }
        if (kept.empty())
            tally.fail("entry %zu on branch %d ended without a trigger the model can find", entries_.size() - 1,
                       last.branch);
    }
    entries_.push_back(entry);
    tally.note("schedule entry %zu: branch %d, offset %d, wait from slot %lu to %lu", entries_.size() - 1,
               entry.branch, entry.offset, (unsigned long)low, (unsigned long)high);
}

// Store observation words by source slot
void ClosedLoop::observed(const Receiver::Group& group, uint32_t word, int branch)
{
    if (!traffic_started_)
        return;
    int64_t slot = source_slot(group.time);
    if (slot < 0)
        return;
    if (observation_base_ < 0)
        observation_base_ = slot;
    while (observation_base_ + int64_t(observation_sample_.size()) <= slot) {
        observation_sample_.push_back(txc::Sample{});
        observation_branch_.push_back(-1);
    }
    if (slot < observation_base_)
        return;

    // Sign-extend the 12-bit parts
    auto part = [](uint32_t v) { return int16_t(int32_t(v << 20) >> 20); };
    size_t index = size_t(slot - observation_base_);
    observation_sample_[index] = txc::Sample{part((word >> 12) & 0xFFF), part(word & 0xFFF)};
    observation_branch_[index] = int8_t(branch);
    while (observation_sample_.size() > 200000) {
        observation_sample_.pop_front();
        observation_branch_.pop_front();
        ++observation_base_;
    }
}

bool ClosedLoop::clock_rose(const char* clock, int& last)
{
    int now = int(top_.bench.probe(clock).get());
    bool rise = now && !last;
    last = now;
    return rise;
}

// Watch engine writes at the claim output
void ClosedLoop::watch_claim()
{
    if (!watching_ || !clock_rose("txcomp_top.clk_bb", last_clock_))
        return;
    Bench& bench = top_.bench;
    uint64_t write = bench.probe("txcomp_top.param_write").get() & 0xFF;
    uint64_t commit = bench.probe("txcomp_top.param_commit").get() & 0xFF;
    if (write) {
        int address = int(bench.probe("txcomp_top.param_address").get() & 63);
        uint32_t data = uint32_t(bench.probe("txcomp_top.param_data").get()) & txc::ParamBanks::kWordMask;
        for (int b = 0; b < txc::kBranches; ++b)
            if ((write >> b) & 1) {
                claim_words_[b][address] = data;
                claim_written_[b] |= uint64_t(1) << address;
            }
    }
    for (int b = 0; b < txc::kBranches; ++b)
        if ((commit >> b) & 1)
            commit_seen(b);
}

// Data leave the capture two clk_lms cycles after their address. Words are
// kept only while the buffer is with the engine, because between fits the
// port may show a buffer that is still filling.
void ClosedLoop::watch_engine()
{
    if (!watching_ || !clock_rose("txcomp_top.clk_lms", lms_clock_))
        return;
    Bench& bench = top_.bench;
    bool ready = bench.probe("txcomp_top.fit_ready").get() & 1;
    int address = int(bench.probe("txcomp_top.fit_address").get() & 0xFFF);
    int meta_address = int(bench.probe("txcomp_top.fit_meta_address").get() & 0x7F);
    if (ready && ready_history_[1]) {
        auto keep = [this](std::map<int, uint64_t>& words, int at, uint64_t value) {
            auto found = words.emplace(at, value);
            if (!found.second && found.first->second != value)
                ++reading_.conflicts;
        };
        keep(reading_.reference, address_history_[1], bench.probe("txcomp_top.fit_reference").get() & 0xFFFFFFFFFull);
        keep(reading_.observation, address_history_[1], bench.probe("txcomp_top.fit_observation").get() & 0xFFFFFF);
        keep(reading_.meta, meta_history_[1], bench.probe("txcomp_top.fit_meta").get() & 0xFFFFFFFFFFull);
    }
    ready_history_[1] = ready_history_[0];
    ready_history_[0] = ready;
    address_history_[1] = address_history_[0];
    address_history_[0] = address;
    meta_history_[1] = meta_history_[0];
    meta_history_[0] = meta_address;
    if (bench.probe("txcomp_top.fit_release").get() & 1) {
        read_.push_back(std::move(reading_));
        reading_ = ReadWords();
        ready_history_[0] = ready_history_[1] = false;
    }
}

// Compare the engine's capture words
long ClosedLoop::compare_capture(const FitJob& job, const Candidate& chosen, const ReadWords& words, bool report)
{
    const txc::Capture& taken = job.captures[chosen.capture];
    txc::Capture capture = taken;
    auto from = job.observations[chosen.capture].begin() + (chosen.delta - job.delta_low);
    capture.observation.assign(from, from + txc::Capture::kLength);

    long differ = 0;
    auto check = [&](const char* kind, int address, uint64_t rtl, uint64_t model) {
        if (rtl == model)
            return;
        if (++differ <= 4 && report)
            tally.fail("capture of branch %d: %s word %d is 0x%llx, the model has 0x%llx", job.branch, kind, address,
                       (unsigned long long)rtl, (unsigned long long)model);
    };
    for (const auto& word : words.reference)
        check("reference", word.first, word.second, txc::reference_word(capture.reference[size_t(word.first)]));
    for (const auto& word : words.observation)
        check("observation", word.first, word.second,
              txc::observation_word(capture.observation[size_t(word.first)]));
    for (const auto& word : words.meta)
        check("meta", word.first, word.second, txc::meta_word(capture, word.first));
    if (!report)
        return differ;
    tally.check(words.conflicts == 0, "capture of branch %d: %ld words read twice with different values", job.branch,
                words.conflicts);
    if (differ == 0)
        tally.pass();
    tally.note("capture of branch %d: %zu reference, %zu observation and %zu meta words read by the engine, %ld "
               "differ from the model",
               job.branch, words.reference.size(), words.observation.size(), words.meta.size(), differ);
    return differ;
}

// Give the model's set to the references
void ClosedLoop::commit_seen(int branch)
{
    ++commits_;
    uint64_t now = top_.bench.now();
    FitJob* job = nullptr;
    for (FitJob& candidate : jobs_)
        if (!candidate.resolved && !candidate.committed) {
            job = &candidate;
            break;
        }
    if (!job || !job->computed) {
        tally.fail("branch %d committed a bank at %.3f us before the model had a fit for it", branch, now / 1e6);
        return;
    }
    job->committed = true;
    tally.check(job->branch == branch, "a bank of branch %d was committed for a capture of branch %d", branch,
                job->branch);

    // Rebuild the bank as the engine left it
    txc::ParamBanks& banks = path_.banks(branch);
    int writable = 1 - banks.active();
    uint32_t bank[txc::ParamBanks::kWords];
    for (int w = 0; w < txc::ParamBanks::kWords; ++w)
        bank[w] = ((claim_written_[branch] >> w) & 1) ? claim_words_[branch][w] : banks.read(writable, w);
    claim_written_[branch] = 0;

    std::vector<Candidate> matching;
    const Candidate* first_ok = nullptr;
    for (const Candidate& candidate : job->candidates) {
        if (candidate.fit.status != txc::FitStatus::Ok)
            continue;
        if (!first_ok)
            first_ok = &candidate;
        if (std::equal(bank, bank + txc::ParamBanks::kWords, candidate.words))
            matching.push_back(candidate);
    }
    if (!first_ok) {
        tally.fail("branch %d committed a bank where every model fit of the capture ends with status %s", branch,
                   txc::fit_status_name(job->candidates.empty() ? txc::FitStatus::NoLag
                                                                : job->candidates.front().fit.status));
        return;
    }
    const Candidate& chosen = matching.empty() ? *first_ok : matching.front();
    if (matching.empty()) {
        for (int w = 0; w < txc::ParamBanks::kWords; ++w)
            if (bank[w] != chosen.words[w]) {
                tally.fail("branch %d committed word %d = %u, the model set has %u", branch, w, bank[w],
                           chosen.words[w]);
                break;
            }
    } else {
        tally.pass();
        job->candidates = matching;
    }

    // Apply the model's set at the commit
    for (int w = 0; w < txc::ParamBanks::kWords; ++w)
        top_.board.host_write(Scoreboard::kParamWord, branch, w, chosen.words[w], kDone, now);
    top_.board.host_write(Scoreboard::kCommit, branch, 0, 1, kDone, now);
    txc::FitResult fit = chosen.fit;
    actions_.push_back(Action{slot_at(now), [this, branch, fit] {
                                  txc::FitStatus status = txc::LmsEngine::write(path_.banks(branch), fit, 0);
                                  tally.check(status == txc::FitStatus::Ok,
                                              "the model path refuses the committed set of branch %d (%s)", branch,
                                              txc::fit_status_name(status));
                              }});
    ++accepted_writes_[branch];

    Readback readback;
    readback.due = now + 150 * kUs;
    readback.branch = branch;
    std::copy(chosen.words, chosen.words + txc::ParamBanks::kWords, readback.words);
    readbacks_.push_back(readback);
    tally.note("branch %d committed a fitted set, w[0] %d%+dj", branch, fit.params.wi[0], fit.params.wq[0]);
}

uint32_t ClosedLoop::poll(uint16_t address, uint32_t mask, uint32_t want, uint64_t timeout, const char* what)
{
    uint64_t deadline = top_.bench.now() + timeout;
    uint32_t value = top_.read(address, what);
    while ((value & mask) != want && top_.bench.now() < deadline) {
        top_.bench.run_for(10 * kUs);
        value = top_.read(address, what);
    }
    tally.check((value & mask) == want, "%s: 0x%04x reads 0x%08x, waited for 0x%x in 0x%x", what, address, value,
                want, mask);
    return value;
}

// Write the converter control register
void ClosedLoop::converter_control(uint32_t value)
{
    top_.host.start(false, reg::kConvControl, value);
    uint64_t issue = top_.host.planned().issue;
    top_.board.set_converter_control((value >> 4) & 1, (value >> 3) & 1, 0, issue, issue + 500 * kNs);
    top_.bench.wait_for([this] { return !top_.host.busy(); }, 100 * kUs);
    tally.check(top_.host.last().status == kDone, "converter control 0x%02x gave 0x%02x", value,
                top_.host.last().status);
}

void ClosedLoop::train_observation()
{
    tally.note("observation link: training request, retrain");
    converter_control(0x08);
    top_.write(reg::kObsControl, 1, "observation retrain");
    uint32_t status = poll(reg::kObsStatus, 0x7, 3, 600 * kUs, "observation receiver in training");
    converter_control(0x00);
    top_.bench.run_for(2 * kUs);
    status = poll(reg::kObsStatus, 0xF, 0xC, 50 * kUs, "observation receiver locked");
    tally.note("observation link locked, status 0x%08x", status);
}

// Load the cold-start set into bank A
void ClosedLoop::load_cold_start()
{
    for (int b = 0; b < txc::kBranches; ++b) {
        uint32_t words[txc::ParamBanks::kWords];
        txc::ParamBanks::params_to_words(cases_.initial[b], words);
        for (int w = 0; w < txc::ParamBanks::kWords; ++w) {
            if (words[w] == 0)
                continue;
            top_.backdoor_write(b, w, words[w]);
            uint32_t value = words[w];
            actions_.push_back(Action{slot_at(top_.bench.now()), [this, b, w, value] {
                                          tally.check(path_.banks(b).write(txc::Writer::Host, w, value),
                                                      "model path refused cold-start word %d of branch %d", w, b);
                                      }});
        }
        top_.backdoor_commit(b);
        actions_.push_back(Action{slot_at(top_.bench.now()), [this, b] {
                                      tally.check(path_.banks(b).commit(txc::Writer::Host),
                                                  "model path refused the cold-start commit of branch %d", b);
                                  }});
    }
    tally.note("cold-start set written to bank A of every branch and committed");
}

// Write every engine setting of the study
void ClosedLoop::set_engine()
{
    const txc::LmsConfig& c = config_;
    top_.write(kLms | 0x001, c.target_gain, "target gain");
    top_.write(kLms | 0x002, c.power_threshold, "power threshold");
    top_.write(kLms | 0x003, uint32_t(c.decimation), "decimation");
    top_.write(kLms | 0x004, uint32_t(c.forget_shift), "forget shift");
    top_.write(kLms | 0x005, uint32_t(c.ridge_shift), "ridge shift");
    top_.write(kLms | 0x006, uint32_t(c.sweeps), "sweeps");
    top_.write(kLms | 0x007, uint32_t(c.relaxation_shift), "relaxation shift");
    top_.write(kLms | 0x008, uint32_t(c.position_shift), "position shift");
    top_.write(kLms | 0x009, uint32_t(c.min_samples), "minimum samples");
    top_.write(kLms | 0x00A, uint32_t(c.residual_shift), "residual shift");
    top_.write(kLms | 0x00B, uint32_t(c.limit_w0), "w[0] limit");
    top_.write(kLms | 0x00C, uint32_t(c.limit_wk), "w[1] to w[9] limit");
    top_.write(kLms | 0x011, c.track_located ? uint32_t(c.tracked_length) : 0u, "track length");
    tally.note("engine settings of the study written, target gain %u", c.target_gain);
}

void ClosedLoop::start_schedule()
{
    const txc::ScheduleConfig& s = cases_.schedule;
    top_.write(reg::kCaptureBranches, s.branches, "capture branches");
    top_.write(reg::kCaptureWake, uint32_t(s.wake_number), "capture wake");
    top_.write(reg::kCapturePreDelay, uint32_t(s.pre_delay), "capture pre-delay");
    top_.write(reg::kCaptureSettle, uint32_t(s.settle), "capture settle");
    top_.write(reg::kCaptureTimeout, uint32_t(s.timeout), "capture timeout");
    top_.write(reg::kCaptureOffsets, uint32_t(s.offset_count), "capture offsets");
    for (int k = 0; k < s.offset_count; ++k)
        top_.write(uint16_t(reg::kCaptureOffset + k), uint32_t(s.offsets[k]), "capture offset");

    // The first select equals the reset select, so the pins do not show it
    // and the entry's wait is placed from the start write instead
    top_.host.start(false, reg::kCaptureControl, 1);
    uint64_t issue = top_.host.planned().issue;
    schedule_running_ = true;
    uint64_t settle = uint64_t(s.settle);
    open_entry(slot_at(issue) + settle, slot_at(issue + kBbReach) + settle + 24);
    top_.bench.wait_for([this] { return !top_.host.busy(); }, 100 * kUs);
    tally.check(top_.host.last().status == kDone, "capture start gave 0x%02x", top_.host.last().status);
}

void ClosedLoop::set_up()
{
    top_.obs_board.attach(std::vector<txc::AmplifierConfig>(cases_.amplifier, cases_.amplifier + txc::kBranches),
                          std::vector<txc::ObservationConfig>(cases_.observation, cases_.observation + txc::kBranches));
    top_.power_up();
    top_.arm("power-up");
    top_.start_traffic();
    top_.wait_running(200 * kUs, false);
    path_.set_armed(true);
    top_.run_groups(100);

    load_cold_start();
    top_.run_groups(100);
    train_observation();
    set_engine();
    underruns_ = top_.obs_board.underruns();

    // Start the study traffic, then the schedule
    traffic_.reset(new txc::StudyTraffic(top_.settings.seed, cases_));
    top_.baseband.set_source([this] {
        txc::Group group = traffic_->next();
        if (!traffic_started_) {
            traffic_started_ = true;
            traffic_slot_ = top_.baseband.sent() - 1;
        }
        return group;
    });
    top_.bench.wait_for([this] { return traffic_started_; }, 20 * kUs);
    tally.note("study traffic from slot %lu, seed %lu", (unsigned long)traffic_slot_,
               (unsigned long)top_.settings.seed);
    watching_ = true;
    start_schedule();
    tally.note("capture schedule started, host writes end here");
}

// Collect finished captures into fit jobs
void ClosedLoop::gather()
{
    while (!building_.empty()) {
        size_t entry = building_.front().entry;
        const Entry& owner = entries_[entry];
        bool complete = owner.closed || entries_.size() > entry + 1;
        size_t count = 0;
        int64_t needed = 0;
        for (const Building& building : building_) {
            if (building.entry != entry)
                continue;
            ++count;
            complete = complete && building.count == txc::Capture::kLength;
            needed = std::max(needed, int64_t(building.trigger) + cases_.schedule.pre_delay + 16 +
                                          txc::Capture::kLength);
        }
        if (!complete || count != owner.triggers.size() || int64_t(last_slot_) < needed + 24)
            return;

        FitJob job;
        job.entry = entry;
        job.branch = owner.branch;
        job.delta_low = delta_known_ ? delta_ - 3 : -40;
        job.delta_high = delta_known_ ? delta_ + 3 : 12;
        while (!building_.empty() && building_.front().entry == entry) {
            Building& building = building_.front();
            int64_t first = int64_t(building.trigger) + cases_.schedule.pre_delay + job.delta_low;
            int length = job.delta_high - job.delta_low + txc::Capture::kLength;
            std::vector<txc::Sample> window(static_cast<size_t>(length));
            std::vector<bool> seen(static_cast<size_t>(length), false);
            for (int i = 0; i < length; ++i) {
                int64_t index = first + i - observation_base_;
                if (index < 0 || index >= int64_t(observation_sample_.size()))
                    continue;
                seen[size_t(i)] = observation_branch_[size_t(index)] == job.branch;
                window[size_t(i)] = observation_sample_[size_t(index)];
            }
            job.captures.push_back(std::move(building.capture));
            job.observations.push_back(std::move(window));
            job.observed.push_back(std::move(seen));
            building_.pop_front();
        }
        jobs_.push_back(std::move(job));
    }
}

// Fit every candidate window
void ClosedLoop::compute(FitJob& job, const txc::LmsEngine& base)
{
    for (size_t c = 0; c < job.captures.size(); ++c) {
        for (int delta = job.delta_low; delta <= job.delta_high; ++delta) {
            const std::vector<bool>& seen = job.observed[c];
            auto from = seen.begin() + (delta - job.delta_low);
            if (std::find(from, from + txc::Capture::kLength, false) != from + txc::Capture::kLength)
                continue;
            txc::Capture capture = job.captures[c];
            capture.observation.assign(job.observations[c].begin() + (delta - job.delta_low),
                                       job.observations[c].begin() + (delta - job.delta_low) +
                                           txc::Capture::kLength);
            Candidate candidate;
            candidate.trigger = uint64_t(capture.first_sample);
            candidate.capture = c;
            candidate.delta = delta;
            candidate.engine = std::make_shared<txc::LmsEngine>(base);
            candidate.fit = candidate.engine->fit(capture);
            txc::ParamBanks::params_to_words(candidate.fit.params, candidate.words);
            job.candidates.push_back(candidate);
        }
    }
    job.computed = true;
    if (job.candidates.empty())
        tally.fail("capture of branch %d: the converter board did not observe the branch over any window",
                   job.branch);
}

// Match the RTL's fit report
void ClosedLoop::resolve()
{
    // Fit jobs in order
    for (size_t j = 0; j < jobs_.size(); ++j) {
        if (jobs_[j].computed)
            continue;
        if (j > 0 && !jobs_[j - 1].resolved)
            break;
        compute(jobs_[j], *engine_);
    }

    uint32_t fits = top_.read(reg::kFits, "fit count") & 0xFFFF;
    if (long(fits) <= fits_seen_)
        return;
    tally.check(long(fits) == fits_seen_ + 1, "fit count went from %ld to %u between two reads", fits_seen_, fits);
    fits_seen_ = fits;

    FitJob* job = nullptr;
    for (FitJob& candidate : jobs_)
        if (!candidate.resolved) {
            job = &candidate;
            break;
        }
    // Take the words of this fit, whose buffer may be released after the report
    top_.bench.wait_for([this] { return !read_.empty(); }, 50 * kUs);
    ReadWords words;
    bool have_words = !read_.empty();
    if (have_words) {
        words = std::move(read_.front());
        read_.pop_front();
    }

    uint32_t engine = top_.read(reg::kEngineStatus, "engine status");
    int branch = int((engine >> 8) & 7);
    int status = int((engine >> 12) & 7);
    uint16_t base = uint16_t(kLms | (0x100 + 0x10 * branch));
    uint32_t reg_status = top_.read(base, "fit status") & 7;
    uint32_t position = top_.read(uint16_t(base + 1), "fit position");
    uint32_t used = top_.read(uint16_t(base + 2), "fit used") & 0x1FFF;
    int64_t error = int64_t(uint64_t(top_.read(uint16_t(base + 3), "fit error low")) |
                            uint64_t(top_.read(uint16_t(base + 4), "fit error high")) << 32);
    int64_t target = int64_t(uint64_t(top_.read(uint16_t(base + 5), "fit target low")) |
                             uint64_t(top_.read(uint16_t(base + 6), "fit target high")) << 32);
    auto signed14 = [](uint32_t v) { return int(int32_t(v << 18) >> 18); };
    int p = signed14(position & 0x3FFF);
    int pc = signed14((position >> 16) & 0x3FFF);
    tally.note("fit %ld: branch %d, status %s, P %d, Pc %d, %u used, E %lld, D %lld", fits_seen_, branch,
               txc::fit_status_name(txc::FitStatus(status)), p, pc, used, (long long)error, (long long)target);
    tally.check(int(reg_status) == status, "FIT_STATUS %u of branch %d differs from ENGINE_STATUS %d", reg_status,
                branch, status);

    if (!job || !job->computed) {
        tally.fail("fit %ld of branch %d ended before the model had its capture", fits_seen_, branch);
        return;
    }
    tally.check(branch == job->branch, "fit %ld is of branch %d, the capture of branch %d", fits_seen_, branch,
                job->branch);

    // Wait for a commit that follows the report
    if (status == int(txc::FitStatus::Ok) && !job->committed)
        top_.bench.wait_for([job] { return job->committed; }, 50 * kUs);
    ++fits_[job->branch];
    ++status_count_[job->branch][status & 7];

    if (job->candidates.empty()) {
        tally.fail("fit %ld of branch %d has no model capture to compare with", fits_seen_, job->branch);
        job->resolved = true;
        return;
    }

    // Compare the fields the model defines
    auto same = [&](const Candidate& c) {
        txc::FitStatus s = c.fit.status;
        if (int(s) != status)
            return false;
        if (s == txc::FitStatus::BankMixed || s == txc::FitStatus::NoLag)
            return true;
        return c.fit.position == p && c.fit.alignment.position == pc && c.fit.used == int(used) &&
               c.fit.error == error && c.fit.target_energy == target;
    };
    // A fit without an alignment leaves every window equal in its report, so
    // the words the engine read pick the window among those
    const Candidate* chosen = nullptr;
    long fewest = -1;
    for (const Candidate& candidate : job->candidates) {
        if (!same(candidate))
            continue;
        long differ = have_words ? compare_capture(*job, candidate, words, false) : 0;
        if (!chosen || differ < fewest) {
            chosen = &candidate;
            fewest = differ;
        }
    }
    if (chosen) {
        tally.pass();
        if (job->captures.size() > 1 || job->candidates.size() > 1)
            tally.note("capture of branch %d taken at slot %lu, observation window %+d samples from the pre-delay",
                       job->branch, (unsigned long)chosen->trigger, chosen->delta);
    } else {
        tally.fail("fit %ld of branch %d: no model capture gives the RTL's result", fits_seen_, job->branch);
        int shown = 0;
        for (const Candidate& c : job->candidates) {
            if (int(c.fit.status) != status && shown > 0)
                continue;
            if (++shown > 4)
                break;
            tally.note("  model at slot %lu, window %+d: %s, P %d, Pc %d, %d used, E %lld, D %lld",
                       (unsigned long)c.trigger, c.delta, txc::fit_status_name(c.fit.status), c.fit.position,
                       c.fit.alignment.position, c.fit.used, (long long)c.fit.error, (long long)c.fit.target_energy);
        }
        chosen = &job->candidates.front();
        for (const Candidate& c : job->candidates)
            if (int(c.fit.status) == status) {
                chosen = &c;
                break;
            }
    }
    tally.check(job->committed == (status == int(txc::FitStatus::Ok)),
                "fit %ld of branch %d ended %s, and the engine %s a bank", fits_seen_, job->branch,
                txc::fit_status_name(txc::FitStatus(status)), job->committed ? "committed" : "did not commit");

    if (have_words)
        compare_capture(*job, *chosen, words, true);
    else
        tally.fail("fit of branch %d: no capture words were seen at the engine's read port", job->branch);
    job->accepted = *chosen;
    job->resolved = true;
    engine_ = chosen->engine;

    // Keep the window only from a fit that aligned its capture
    if (chosen->fit.status != txc::FitStatus::NoLag && chosen->fit.status != txc::FitStatus::BankMixed) {
        delta_known_ = true;
        delta_ = chosen->delta;
    }
    while (!jobs_.empty() && jobs_.front().resolved)
        jobs_.pop_front();
}

// Read back the active bank
void ClosedLoop::read_back()
{
    while (!readbacks_.empty() && readbacks_.front().due <= top_.bench.now()) {
        Readback readback = readbacks_.front();
        readbacks_.pop_front();
        int b = readback.branch;
        int differ = 0;
        for (int w = txc::ParamBanks::kAddrWi; w < txc::ParamBanks::kAddrWq + txc::kWeights; ++w) {
            uint32_t value = top_.read(uint16_t(reg::kParam + 0x80 * b + 64 + w), "active bank word") &
                             txc::ParamBanks::kWordMask;
            if (value != readback.words[w] && ++differ == 1)
                tally.fail("branch %d active word %d reads %u, the model set has %u", b, w, value,
                           readback.words[w]);
        }
        if (differ == 0) {
            tally.pass();
            tally.note("branch %d: the active bank reads back the fitted weights", b);
        }
    }
}

void ClosedLoop::run()
{
    uint64_t start = top_.bench.now();
    uint64_t last_note = start;
    while (true) {
        top_.bench.run_for(20 * kUs);
        gather();
        resolve();
        read_back();

        int fewest = 1 << 30;
        for (int b = 0; b < txc::kBranches; ++b)
            fewest = std::min(fewest, model_meter_[b].wakes);
        if (top_.bench.now() - last_note >= 500 * kUs) {
            last_note = top_.bench.now();
            tally.note("closed loop: %.2f ms of traffic, fewest wakes %d, %ld fits, %ld commits, %lu groups "
                       "against the model path, %zu references, %ld checks passed, %ld failed",
                       (top_.bench.now() - start) / 1e9, fewest, fits_seen_, commits_,
                       (unsigned long)pins_compared_, top_.board.candidates(), tally.passed(), tally.failed());
        }
        if (long_run_ ? fewest > last_wake_ + 1 : (fit_limit_ > 0 && fits_seen_ >= fit_limit_ && readbacks_.empty()))
            break;
        if (top_.bench.now() - start >= limit_ps_) {
            tally.fail("closed loop stopped at its limit of %.1f ms with the fewest wakes %d and %ld fits",
                       limit_ps_ / 1e9, fewest, fits_seen_);
            break;
        }
    }
    top_.run_groups(64);

    tally.check(top_.obs_board.underruns() == underruns_, "%lu observation slots without a converter group",
                (unsigned long)(top_.obs_board.underruns() - underruns_));
    uint32_t counts = top_.read(reg::kCaptureCounts, "capture counts");
    uint32_t ends = top_.read(reg::kCaptureEnds, "capture ends");
    tally.note("captures: %u started, %u filled, %u cancelled, %u skipped; %zu schedule entries seen at the pins",
               counts & 0xFFFF, counts >> 16, ends & 0xFFFF, ends >> 16, entries_.size());
    tally.check((ends & 0xFFFF) == 0 && (ends >> 16) == 0, "captures ended without filling: 0x%08x", ends);
}

void ClosedLoop::report()
{
    std::printf("\nWorst error from 1 us after each wake edge, wakes %d to %d, traffic seed %lu\n\n", first_wake_,
                last_wake_, (unsigned long)top_.settings.seed);
    std::printf("branch  pins dB  pins deg  model dB  model deg  static dB  static deg  wakes  fits  writes\n");
    bool met = true;
    bool measured = true;
    for (int b = 0; b < txc::kBranches; ++b) {
        const txc::WakeMeter& pins = pin_meter_[b];
        const txc::WakeMeter& model = model_meter_[b];
        double static_db = NAN, static_deg = NAN;
        if (traced_.size() > 0) {
            txc::StaticBaseline baseline = txc::static_baseline(traced_, setup_[b], first_wake_, last_wake_);
            static_db = baseline.meter.worst_db();
            static_deg = baseline.meter.worst_deg();
        }
        std::printf("%6d  %7.3f  %8.2f  %8.3f  %9.2f  %9.3f  %10.2f  %5d  %4ld  %6ld\n", b,
                    pins.blocks ? pins.worst_db() : NAN, pins.blocks ? pins.worst_deg() : NAN,
                    model.blocks ? model.worst_db() : NAN, model.blocks ? model.worst_deg() : NAN, static_db,
                    static_deg, model.wakes, fits_[b], accepted_writes_[b]);
        tally.check(pins.blocks == model.blocks && pins.low_db == model.low_db && pins.high_db == model.high_db &&
                        pins.low_deg == model.low_deg && pins.high_deg == model.high_deg,
                    "branch %d: gain and phase at the pins differ from the model path", b);
        measured = measured && model.wakes > last_wake_ && model.blocks > 0;
        met = met && model.worst_db() <= 0.15 && model.worst_deg() <= 1.5;
    }
    std::printf("\nfit status counts:");
    for (int s = 0; s < txc::kFitStatuses; ++s) {
        long total = 0;
        for (int b = 0; b < txc::kBranches; ++b)
            total += status_count_[b][s];
        if (total)
            std::printf(" %s %ld", txc::fit_status_name(txc::FitStatus(s)), total);
    }
    std::printf("\n%lu converter groups against the model path, %ld differ\n\n", (unsigned long)pins_compared_,
                pin_mismatches_);
    if (long_run_ && measured) {
        std::printf("engine %s the bar of 0.15 dB and 1.5 deg\n", met ? "meets" : "misses");
        tally.check(met, "the closed loop misses the bar of 0.15 dB and 1.5 deg over wakes %d to %d", first_wake_,
                    last_wake_);
    } else if (long_run_) {
        tally.fail("wakes %d to %d were not reached on every branch", first_wake_, last_wake_);
    }
    tally.check(pins_compared_ > 0 && pin_mismatches_ == 0, "%ld of %lu converter groups differ from the model path",
                pin_mismatches_, (unsigned long)pins_compared_);
    tally.check(commits_ >= (long_run_ ? 8 : 2), "only %ld banks were committed by the engine", commits_);
}

struct LoopInputs {
    txc::StudyCases cases;
    bool ok = false;
    std::string error;
};

// Read before the fixture exists, because the lead and hold come from the
// cases, so the directory cannot be a plusarg
const LoopInputs& loop_inputs()
{
    static const LoopInputs inputs = [] {
        LoopInputs read;
        read.ok = txc::read_study_cases("tests/cases", read.cases, read.error);
        return read;
    }();
    return inputs;
}

void set_loop(Settings& settings)
{
    const LoopInputs& inputs = loop_inputs();
    if (inputs.ok) {
        settings.lead = inputs.cases.lead;
        settings.hold = inputs.cases.hold;
    }
}

void closed_loop(Fixture& top, bool long_run)
{
    const LoopInputs& inputs = loop_inputs();
    if (!tally.check(inputs.ok, "closed-loop cases: %s", inputs.error.c_str()))
        return;
    if (!tally.check(top.bench.internals(), "the closed loop needs the RTL build"))
        return;
    ClosedLoop loop(top, inputs.cases, long_run);
    loop.set_up();
    loop.run();
    loop.report();
}

void closed_loop_short(Fixture& top) { closed_loop(top, false); }
void closed_loop_long(Fixture& top) { closed_loop(top, true); }

}  // namespace

void add_closed_loop_cases(std::vector<TestCase>& cases)
{
    cases.push_back({"closed_loop_short", "the closed loop through the pins until three fits have ended",
                     "+loop_fits=3 +loop_ms=12 +first_wake=2 +last_wake=400", set_loop, closed_loop_short});
    cases.push_back({"closed_loop", "the closed loop through the pins, 400 wakes on every branch", "", set_loop,
                     closed_loop_long});
}

}  // namespace tb
