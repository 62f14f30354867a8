// Capture and fit through the pins
#include "capture.hpp"

#include <cmath>
#include <cstdio>

#include "Vtop.h"

namespace tb {

namespace capture {

namespace {

constexpr double kTargetGain = 0.85;

// Shortest fit in ps, the front of a bank mixed fit (16,296 clk_lms cycles at 61.44 MHz)
constexpr uint64_t kShortestFit = 16296ull * 1000000000ull / 61440ull;

// Observation select as the converter control word shows it
struct SelectFollower {
    bool attached = false;
    uint8_t allowed = 0;
    int shown = 0;
    long changes = 0;
};
SelectFollower follower;

}  // namespace

uint32_t poll(Fixture& top, uint16_t address, uint32_t mask, uint32_t want, uint64_t timeout, const char* what)
{
    uint64_t deadline = top.bench.now() + timeout;
    uint32_t value = 0;
    while (true) {
        value = top.read(address, what);
        if ((value & mask) == want || top.bench.now() >= deadline)
            break;
        top.bench.run_for(10 * kUs);
    }
    tally.check((value & mask) == want, "%s: 0x%04x reads 0x%08x after %lu us, waited for 0x%x in 0x%x", what,
                address, value, (unsigned long)(timeout / kUs), want, mask);
    return value;
}

// The scoreboard must know the requests of the converter control word
void converter_control(Fixture& top, uint32_t value)
{
    top.host.start(false, reg::kConvControl, value);
    uint64_t issue = top.host.planned().issue;
    top.board.set_converter_control((value >> 4) & 1, (value >> 3) & 1, follower.shown, issue, issue + 500 * kNs);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    tally.check(top.host.last().status == kDone, "converter control write gave 0x%02x", top.host.last().status);
}

void bring_up(Fixture& top)
{
    top.obs_board.attach(top.settings.traffic.amplitude_rms, kTargetGain);
    top.power_up();
    top.arm("power-up");
    top.start_traffic();
    top.wait_running();
    top.run_groups(200);
}

// Cold-start weights for the captured branch, so that the fit in use passes
// the residual check
void load_cold_start(Fixture& top, int branch)
{
    txc::Complex c0 = top.obs_board.cold_start(branch, kTargetGainField);
    txc::BranchParams params = txc::default_params(branch);
    for (int k = 0; k < txc::kWeights; ++k)
        params.wi[k] = params.wq[k] = 0;
    params.wi[0] = int32_t(std::lround(c0.real() * 65536.0));
    params.wq[0] = int32_t(std::lround(c0.imag() * 65536.0));
    uint32_t words[txc::ParamBanks::kWords];
    txc::ParamBanks::params_to_words(params, words);
    for (int w = 0; w < txc::ParamBanks::kWords; ++w)
        if (words[w] != 0)
            top.backdoor_write(branch, w, words[w]);
    top.backdoor_commit(branch);
    tally.note("cold-start pre-gain %.4f%+.4fj on branch %d", c0.real(), c0.imag(), branch);
}

void train_observation(Fixture& top)
{
    tally.note("observation link: training request and retrain");
    converter_control(top, 0x08);
    top.write(reg::kObsControl, 1, "observation retrain");
    uint32_t value = poll(top, reg::kObsStatus, 0x7, 3, 600 * kUs, "observation receiver in training");
    tally.note("observation receiver trained, status 0x%08x", value);
    converter_control(top, 0x00);
    top.bench.run_for(2 * kUs);
    value = poll(top, reg::kObsStatus, 0xF, 0xC, 50 * kUs, "observation receiver locked");
    tally.note("observation link locked, status 0x%08x, eyes 0x%08x 0x%08x", value,
               top.read(kObs | 0x020, "lane 0 eye"), top.read(kObs | 0x021, "lane 1 eye"));
}

void engine_settings(Fixture& top, bool writes)
{
    top.write(kTargetGainAddress, kTargetGainField, "target gain");
    uint32_t limit = writes ? 98304 : 1;
    top.write(kLimitW0, limit, "w[0] limit");
    top.write(kLimitWk, limit, "w[1] to w[9] limit");
}

void ready(Fixture& top, bool writes)
{
    bring_up(top);
    load_cold_start(top, kBranch);
    train_observation(top);
    engine_settings(top, writes);
}

void write_schedule(Fixture& top, const Schedule& schedule)
{
    top.write(reg::kCaptureBranches, schedule.branches, "capture branches");
    top.write(reg::kCaptureWake, schedule.wake, "wake number");
    top.write(reg::kCapturePreDelay, schedule.pre_delay, "pre-delay");
    top.write(reg::kCaptureSettle, schedule.settle, "settle");
    top.write(reg::kCaptureTimeout, schedule.timeout, "trigger timeout");
    for (size_t k = 0; k < schedule.offsets.size(); ++k)
        top.write(uint16_t(reg::kCaptureOffset + k), schedule.offsets[k], "offset");
    top.write(reg::kCaptureOffsets, uint32_t(schedule.offsets.size()), "offsets in use");
    follow_select(top, schedule.branches);
}

void start_schedule(Fixture& top)
{
    top.write(reg::kCaptureControl, 1, "start the schedule");
    tally.note("capture schedule started, select shown for branch %d", follower.shown);
}

void stop_schedule(Fixture& top)
{
    top.write(reg::kCaptureControl, 2, "stop the schedule");
    tally.note("capture schedule stopped, status 0x%08x", status(top));
}

// The converter control word carries the select of the capture, which moves
// at moments the pins do not show. A change to a branch of the schedule, or
// to branch 0 after a reset of the capture, is taken into the scoreboard
// from the group that first shows it.
void follow_select(Fixture& top, uint8_t branches)
{
    follower.allowed = uint8_t(branches | 1);
    if (follower.attached)
        return;
    follower.attached = true;
    Scoreboard& board = top.board;
    auto& hooks = top.receiver.on_group;
    hooks.insert(hooks.begin(), [&board](const Receiver::Group& group) {
        if (!group.control_ok)
            return;
        uint16_t payload = txc::payload_of(group.control);
        if (payload & 0x80)
            return;
        int branch = (payload >> 4) & 7;
        if (branch == follower.shown)
            return;
        tally.check((follower.allowed >> branch) & 1,
                    "observation select moved to branch %d, outside the schedule's branches 0x%02x", branch,
                    follower.allowed);
        follower.shown = branch;
        ++follower.changes;
        board.set_converter_control(false, false, branch, group.time, group.time);
    });
}

int select_shown() { return follower.shown; }

uint32_t status(Fixture& top) { return top.read(reg::kCaptureStatus, "capture status"); }

uint32_t wait_step(Fixture& top, uint32_t step, uint64_t timeout)
{
    uint64_t deadline = top.bench.now() + timeout;
    uint32_t value = 0;
    while (true) {
        value = status(top);
        if (((value >> 1) & 7) == step || top.bench.now() >= deadline)
            break;
        top.bench.run_for(2 * kUs);
    }
    tally.check(((value >> 1) & 7) == step, "schedule did not reach step %u in %lu us (status 0x%08x)", step,
                (unsigned long)(timeout / kUs), value);
    return value;
}

uint32_t wait_filled(Fixture& top, uint32_t filled, uint64_t timeout)
{
    uint32_t counts = poll(top, reg::kCaptureCounts, 0xFFFF0000, filled << 16, timeout, "captures filled");
    tally.note("captures: %u started, %u filled", counts & 0xFFFF, counts >> 16);
    return counts;
}

uint32_t wait_fits(Fixture& top, uint32_t fits, uint64_t timeout)
{
    uint32_t value = poll(top, reg::kFits, 0xFFFF, fits, timeout, "fits ended");
    uint32_t engine = top.read(reg::kEngineStatus, "engine status");
    tally.note("%u fits ended, last of branch %u with status %u, %u clk_lms cycles", value & 0xFFFF,
               (engine >> 8) & 7, (engine >> 12) & 7, top.read(kFitCycles, "fit cycles"));
    return engine;
}

bool wait_fitting(Fixture& top, uint64_t timeout)
{
    uint64_t deadline = top.bench.now() + timeout;
    bool fitting = false;
    while (!fitting && top.bench.now() < deadline) {
        fitting = top.read(reg::kEngineStatus, "engine status") & 1;
        if (!fitting)
            top.bench.run_for(5 * kUs);
    }
    tally.check(fitting, "engine not fitting within %lu us", (unsigned long)(timeout / kUs));
    return fitting;
}

static int signed14(uint32_t value) { return int(value << 18) >> 18; }

FitResult fit_result(Fixture& top, int branch)
{
    FitResult result;
    result.status = top.read(fit_register(branch, 0), "fit status") & 7;
    uint32_t position = top.read(fit_register(branch, 1), "fit position");
    result.position = signed14(position & 0x3FFF);
    result.capture_position = signed14((position >> 16) & 0x3FFF);
    result.used = top.read(fit_register(branch, 2), "samples used") & 0x1FFF;
    result.error = top.read(fit_register(branch, 3), "error low");
    result.error |= uint64_t(top.read(fit_register(branch, 4), "error high")) << 32;
    result.target = top.read(fit_register(branch, 5), "target low");
    result.target |= uint64_t(top.read(fit_register(branch, 6), "target high")) << 32;
    tally.note("fit of branch %d: status %u, position %d, capture position %d, %u used, error %lu, target %lu",
               branch, result.status, result.position, result.capture_position, result.used,
               (unsigned long)result.error, (unsigned long)result.target);
    return result;
}

void clear_log(Fixture& top) { top.write(kEventClear, 3, "empty the event log"); }

std::vector<LogEntry> read_log(Fixture& top)
{
    std::vector<LogEntry> log;
    uint32_t fill = top.read(kEventFill, "event log fill") & 0x7FF;
    for (uint32_t n = 0; n < fill; ++n) {
        uint32_t low = top.read(kEventLow, "event entry low");
        uint32_t high = top.read(kEventHigh, "event entry high");
        top.write(kEventPop, 1, "event pop");
        LogEntry entry{high >> 28, (high >> 24) & 0xF, (high >> 8) & 0xFFFF, uint64_t(high & 0xFF) << 32 | low};
        tally.check(entry.source != 0, "event log entry %u of %u reads empty", n, fill);
        tally.note("log: source %u, code %u, argument 0x%x, at %.3f us", entry.source, entry.code, entry.argument,
                   entry.time * 0.04);
        log.push_back(entry);
    }
    return log;
}

int count_entries(const std::vector<LogEntry>& log, uint32_t source, int code, int argument)
{
    int count = 0;
    for (const LogEntry& entry : log)
        if (entry.source == source && (code < 0 || entry.code == uint32_t(code)) &&
            (argument < 0 || entry.argument == uint32_t(argument)))
            ++count;
    return count;
}

}  // namespace capture

namespace {

using namespace capture;

// One capture of branch 2 on the observation link, and the fit of it. The
// engine limits refuse every result, so no bank is written behind the
// reference and the fit must end as out of range.
void capture_fit(Fixture& top)
{
    ready(top);

    uint64_t underruns = top.obs_board.underruns();
    Schedule schedule;
    write_schedule(top, schedule);
    top.expect_read(reg::kCaptureOffsets, 1, "one offset in the table");

    // Check that no fit has ended yet
    uint32_t fits = top.read(reg::kFits, "fits before the start") & 0xFFFF;
    tally.check(fits == 0, "[fits_before_start] FITS reads %u before the schedule starts, expected 0", fits);

    start_schedule(top);
    poll(top, reg::kCaptureStatus, 1u << 8, 1u << 8, 50 * kUs, "observation select acknowledged");
    top.bench.run_for(3 * kUs);
    tally.check(top.obs_board.branch() == kBranch, "the converter board observes branch %d, not %d",
                top.obs_board.branch(), kBranch);

    // Wait for a capture
    uint64_t before_end = top.bench.now();
    uint32_t counts = poll(top, reg::kCaptureCounts, 0xFFFF0000, 1u << 16, 600 * kUs, "capture filled");
    tally.note("capture filled, counts 0x%08x, status 0x%08x", counts, status(top));
    tally.check(top.obs_board.underruns() == underruns, "%lu observation slots without a converter group in the capture",
                (unsigned long)(top.obs_board.underruns() - underruns));

    // Wait for its fit by FIT_CYCLES, which leaves 0 at the end of the first
    // fit, so that a FITS stuck at 0 fails at once and not at the time-out.
    // The issue of the last read of 0 is kept as the earliest end of the fit.
    uint64_t deadline = top.bench.now() + 2000 * kUs;
    uint32_t cycles = 0;
    while (true) {
        uint64_t issue = top.bench.now();
        cycles = top.read(kFitCycles, "fit cycles");
        if (cycles != 0 || issue >= deadline)
            break;
        before_end = issue;
        top.bench.run_for(10 * kUs);
    }
    tally.check(cycles != 0, "no fit ended within 2000 us of the capture");
    fits = top.read(reg::kFits, "fits after the first fit") & 0xFFFF;
    tally.check(fits == 1, "[fits_after_fit] FITS reads %u once the first fit has ended, expected 1", fits);
    uint32_t engine = top.read(reg::kEngineStatus, "engine status");
    tally.note("%u fits ended, last of branch %u with status %u, %u clk_lms cycles", fits, (engine >> 8) & 7,
               (engine >> 12) & 7, cycles);

    // Check the results
    FitResult fit = fit_result(top, kBranch);
    tally.check(((engine >> 8) & 7) == uint32_t(kBranch), "last fit of branch %u", (engine >> 8) & 7);
    tally.check(fit.status == kOutOfRange, "fit of branch %d ended with status %u, expected out of range", kBranch,
                fit.status);
    top.expect_read(fit_register(kBranch, 8 + int(kOutOfRange)), 1, "out of range fits of branch 2", 0xFFFF);

    // Stop the schedule and look at the interrupt causes
    stop_schedule(top);
    uint32_t causes = top.read(kIrqCause, "interrupt causes");
    tally.check((causes & 0x30) == 0x30, "interrupt causes 0x%02x lack fit ended and capture filled", causes);
    tally.note("observation board: %lu samples sent, %lu with data, %lu underruns",
               (unsigned long)top.obs_board.samples_sent(), (unsigned long)top.obs_board.nonzero_sent(),
               (unsigned long)top.obs_board.underruns());
    top.run_groups(200);

    // Read the count once more. The schedule goes on after the first
    // capture, so later captures fill and the engine fits the next one as
    // soon as it is free. It takes one buffer at a time, and its shortest
    // fit without a clear or a reset (bank mixed) takes longer than the
    // rest of the case, so the count must still be 1.
    fits = top.read(reg::kFits, "fits at the end") & 0xFFFF;
    uint64_t since = top.bench.now() - before_end;
    counts = top.read(reg::kCaptureCounts, "capture counts");
    tally.check(since < kShortestFit, "last FITS read %.1f us after the earliest end of the fit, a second fit can end "
                "from %.1f us", since / 1e6, kShortestFit / 1e6);
    tally.check(fits == 1, "[fits_at_end] FITS reads %u at the end, %.1f us after the earliest end of the fit, "
                "expected 1", fits, since / 1e6);
    tally.note("end of the case: %u captures filled, %u fits ended, %.1f us after the earliest end of the fit",
               counts >> 16, fits, since / 1e6);
}

}  // namespace

void add_capture_cases(std::vector<TestCase>& cases)
{
    cases.push_back({"capture_fit", "observation link trained, one capture on branch 2 and its fit", "", nullptr,
                     capture_fit});
}

}  // namespace tb
