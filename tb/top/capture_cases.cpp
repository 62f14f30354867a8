// Directed capture and fit cases
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

#include "Vtop.h"
#include "capture.hpp"

namespace tb {

namespace capture {

namespace {

constexpr uint64_t kGroup = uint64_t(kGroupPs);
constexpr uint64_t kTripReach = 600 * kNs;
constexpr uint64_t kSamplePs = uint64_t(kGroupPs);

txc::Random noise(0xCA97);

// From a schedule start to a filled capture, and one fit, with margin
constexpr uint64_t kFillTime = 600 * kUs;
constexpr uint64_t kFitTime = 1800 * kUs;

// Engine phases of lms_engine, read only to time a clear
enum EnginePhase { kIdle = 0, kDrop, kFront, kCopy, kFold, kSolve, kWeights, kWrite, kReport };

bool has(const std::vector<Domain>& domains, Domain domain)
{
    return std::find(domains.begin(), domains.end(), domain) != domains.end();
}

// Domain codes of the event log
uint32_t reset_code(Domain domain)
{
    static const uint32_t codes[] = {0, 1, 2, 3, 4};
    return codes[domain];
}

// A register with a known reset value in the slice of each domain
struct AfterReset {
    uint16_t address;
    uint32_t value;
    uint32_t mask;
    const char* what;
};

// CAPTURE_STATUS [9:8] are the live select and link levels
AfterReset after_reset(Domain domain)
{
    switch (domain) {
    case kDomainBb:
        return {reg::kCaptureStatus, 0, 0x0777F0FF, "capture status"};
    case kDomainConv:
        return {reg::kPhaseOffset, 24, 0xFFFFFFFF, "phase offset"};
    case kDomainObs:
        return {reg::kObsStatus, 0, 0xF, "observation receiver state"};
    default:
        return {reg::kFits, 0, 0xFFFF, "fits since the reset"};
    }
}

// Reset the domains from under an access to the first of them, so that
// the next access, to the last of them, is issued as the resets end
void reset_under_access(Fixture& top, const std::vector<Domain>& domains)
{
    Domain first_domain = domains.front();
    top.host.start(true, domain_identity_address(first_domain), 0);
    SpiHost::Result first = top.host.planned();
    SpiHost::Result second = top.host.plan(true, first.end);
    uint64_t from = first.issue + 60 * kNs;
    uint64_t to = second.issue + 140 * kNs;
    for (size_t k = 0; k < domains.size(); ++k)
        top.pulse_reset(domains[k], from + 20 * kNs * k, to);
    for (Domain domain : domains)
        tally.note("%s held in reset from %.3f to %.3f us", domain_name(domain), from / 1e6, to / 1e6);
    if (has(domains, kDomainBb))
        top.expect_reset(from, from + 100 * kNs, true);
    if (has(domains, kDomainConv)) {
        top.expect_trip(from, from + kTripReach, true);
        top.board.disturbed_from(from - kGroup, true);
    }
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);

    // Check that the access under the reset was done before it or withdrawn
    SpiHost::Result overlapped = top.host.last();
    tally.check(overlapped.status == kDone || overlapped.status == kTimeout,
                "read overlapping the %s reset gave 0x%02x", domain_name(first_domain), overlapped.status);
    if (overlapped.status == kDone)
        tally.check(overlapped.data == domain_identity(first_domain), "identity 0x%08x read under the reset",
                    overlapped.data);

    // Read the reset value as the reset ends, once the port is up
    AfterReset expected = after_reset(domains.back());
    SpiHost::Result after = top.access(true, expected.address);
    tally.note("access as the reset ends: status 0x%02x, %s 0x%08x", after.status, expected.what, after.data);
    tally.check(after.status == kDone || after.status == kTimeout, "access after the %s reset gave 0x%02x",
                domain_name(domains.back()), after.status);
    if (after.status == kDone)
        tally.check((after.data & expected.mask) == expected.value,
                    "%s reads 0x%08x in the first access after the %s reset, expected 0x%08x in 0x%08x",
                    expected.what, after.data, domain_name(domains.back()), expected.value, expected.mask);
    else
        tally.check(after.data == 0, "access answered 0x81 returned data 0x%08x", after.data);
}

// Bring back what the resets took
void recover(Fixture& top, const std::vector<Domain>& domains)
{
    if (has(domains, kDomainBb)) {
        top.relink(300);
        top.set_lead_hold(top.settings.lead, top.settings.hold);
    }
    if (has(domains, kDomainBb) || has(domains, kDomainConv)) {
        top.wait_running();
        top.arm("after the reset");
    }
    if (has(domains, kDomainLms))
        engine_settings(top, false);
    if (has(domains, kDomainObs))
        train_observation(top);
}

// Captures filled and fits ended since the log was emptied, as the log
// must show them
struct Expected {
    int filled = 0;
    std::vector<uint32_t> fits;
};

// Stop the schedule and count what it filled since its start
void stop_and_count(Fixture& top, Expected& expected)
{
    stop_schedule(top);
    uint32_t counts = top.read(reg::kCaptureCounts, "capture counts");
    expected.filled += int(counts >> 16);
}

void check_fit(Fixture& top, uint32_t engine, uint32_t want, Expected& expected, const char* what)
{
    uint32_t branch = (engine >> 8) & 7;
    uint32_t code = (engine >> 12) & 7;
    tally.check(branch == uint32_t(kBranch) && code == want, "%s: last fit of branch %u with status %u, expected %u",
                what, branch, code, want);
    uint32_t result = top.read(fit_register(kBranch, 0), "fit status of the branch") & 7;
    tally.check(result == code, "%s: FIT_STATUS %u and ENGINE_STATUS %u differ", what, result, code);
    expected.fits.push_back(want);
}

// Every domain reset gives two entries, and every capture and fit one
void check_log(Fixture& top, const std::vector<Domain>& domains, const Expected& expected)
{
    std::vector<LogEntry> log = read_log(top);
    for (Domain domain : domains) {
        tally.check(count_entries(log, kSourceReset, int(reset_code(domain)), 1) >= 1,
                    "no log entry of the %s reset asserted", domain_name(domain));
        tally.check(count_entries(log, kSourceReset, int(reset_code(domain)), 0) >= 1,
                    "no log entry of the %s reset released", domain_name(domain));
    }
    int filled = count_entries(log, kSourceCapture, 0, kBranch);
    tally.check(filled == expected.filled, "%d capture filled entries in the log, expected %d", filled,
                expected.filled);
    int fits = count_entries(log, kSourceFit);
    tally.check(fits == int(expected.fits.size()), "%d fit ended entries in the log, expected %zu", fits,
                expected.fits.size());
    size_t next = 0;
    for (const LogEntry& entry : log) {
        if (entry.source != kSourceFit)
            continue;
        if (next < expected.fits.size())
            tally.check(entry.code == expected.fits[next] && entry.argument == uint32_t(kBranch),
                        "fit ended entry %zu: status %u of branch %u, expected status %u of branch %d", next,
                        entry.code, entry.argument, expected.fits[next], kBranch);
        ++next;
    }
}

// A new capture fills after a start and its fit ends out of range
void capture_again(Fixture& top, Expected& expected, uint32_t fits, const char* what)
{
    start_schedule(top);
    wait_filled(top, 1, kFillTime);
    tally.check(top.obs_board.branch() == kBranch, "%s: the converter board observes branch %d at the fill", what,
                top.obs_board.branch());
    uint32_t engine = wait_fits(top, fits, kFitTime + kFillTime);
    check_fit(top, engine, kOutOfRange, expected, what);
    stop_and_count(top, expected);
}

// Domain resets while the observation window of a capture is open
void reset_in_capture(Fixture& top, const std::vector<Domain>& domains)
{
    ready(top);
    Schedule schedule;
    write_schedule(top, schedule);
    clear_log(top);
    start_schedule(top);
    wait_step(top, kStepFill, kFillTime);
    top.bench.run_for(5 * kUs);
    Expected expected;

    reset_under_access(top, domains);
    recover(top, domains);
    bool obs = has(domains, kDomainObs);

    // Let the capture fill and be fitted, since the engine was idle
    if (has(domains, kDomainLms) && !obs) {
        wait_filled(top, 1, kFillTime);
        uint32_t engine = wait_fits(top, 1, kFitTime);
        check_fit(top, engine, kOutOfRange, expected, "capture under a clk_lms reset");
        stop_and_count(top, expected);
        check_log(top, domains, expected);
        top.run_groups(200);
        return;
    }

    uint32_t value = status(top);
    if (has(domains, kDomainBb)) {
        // Check the stopped schedule and its registers
        tally.check((value & 1) == 0, "schedule runs after a clk_bb reset (status 0x%08x)", value);
        tally.check((value & 0xF000) == 0, "buffers not free after a clk_bb reset (status 0x%08x)", value);
        top.expect_read(reg::kCaptureWake, 1, "wake number back to its reset value");
        write_schedule(top, schedule);
    } else {
        uint32_t end = has(domains, kDomainConv) ? kEndTrip : kEndObservationLost;
        tally.check(((value >> 24) & 7) == end && ((value >> 20) & 7) == uint32_t(kBranch),
                    "capture ended with status %u on branch %u, expected %u on branch %d", (value >> 24) & 7,
                    (value >> 20) & 7, end, kBranch);
        uint32_t ends = top.read(reg::kCaptureEnds, "capture ends");
        tally.check((ends & 0xFFFF) >= 1, "no cancelled capture counted (0x%08x)", ends);
        stop_and_count(top, expected);
    }
    capture_again(top, expected, 1, "capture after the reset");
    check_log(top, domains, expected);
    top.run_groups(200);
}

// Domain resets while the engine fits, with no capture running
void reset_in_fit(Fixture& top, const std::vector<Domain>& domains)
{
    ready(top);
    Schedule schedule;
    write_schedule(top, schedule);
    clear_log(top);
    Expected expected;
    start_schedule(top);
    wait_filled(top, 1, kFillTime);
    stop_and_count(top, expected);
    wait_fitting(top, 100 * kUs);
    top.bench.run_for(200 * kUs);
    tally.check(top.read(reg::kEngineStatus, "engine status") & 1, "the fit ended before the reset");

    reset_under_access(top, domains);
    recover(top, domains);
    uint32_t fits = 0;
    if (has(domains, kDomainLms)) {
        // Check that the fit was abandoned and its buffer freed
        uint32_t engine = top.read(reg::kEngineStatus, "engine status");
        tally.check((engine & 1) == 0, "engine still fitting after a clk_lms reset (0x%08x)", engine);
        uint32_t value = status(top);
        tally.check((value & 0xF000) == 0, "buffers not free after a clk_lms reset (status 0x%08x)", value);
    } else if (has(domains, kDomainBb)) {
        // Expect the fit whose buffer clk_bb freed to be dropped
        uint32_t engine = wait_fits(top, 1, kFitTime);
        check_fit(top, engine, kDropped, expected, "fit under a clk_bb reset");
        fits = 1;
        write_schedule(top, schedule);
    } else {
        uint32_t engine = wait_fits(top, 1, kFitTime);
        check_fit(top, engine, kOutOfRange, expected, "fit across the reset");
        fits = 1;
    }
    capture_again(top, expected, fits + 1, "capture after the reset");
    check_log(top, domains, expected);
    top.run_groups(200);
}

void reset_obs_capture(Fixture& top) { reset_in_capture(top, {kDomainObs}); }
void reset_lms_capture(Fixture& top) { reset_in_capture(top, {kDomainLms}); }
void reset_bb_capture(Fixture& top) { reset_in_capture(top, {kDomainBb}); }
void reset_conv_capture(Fixture& top) { reset_in_capture(top, {kDomainConv}); }
void reset_obs_fit(Fixture& top) { reset_in_fit(top, {kDomainObs}); }
void reset_lms_fit(Fixture& top) { reset_in_fit(top, {kDomainLms}); }
void reset_bb_fit(Fixture& top) { reset_in_fit(top, {kDomainBb}); }
void reset_conv_fit(Fixture& top) { reset_in_fit(top, {kDomainConv}); }
void reset_obs_lms_capture(Fixture& top) { reset_in_capture(top, {kDomainObs, kDomainLms}); }

// obs_clk stops in a capture. The obs PLL loses its lock, which resets
// clk_conv, clk_obs and clk_lms, and the clock monitor trips.
void obs_clock_lost(Fixture& top)
{
    ready(top);
    Schedule schedule;
    write_schedule(top, schedule);
    clear_log(top);
    Expected expected;
    start_schedule(top);
    wait_step(top, kStepFill, kFillTime);
    top.bench.run_for(5 * kUs);

    uint64_t stop = top.bench.now();
    top.obs.stop();
    tally.note("obs_clk stopped in the capture");
    top.expect_trip(stop, stop + 2 * kUs);
    top.board.disturbed_from(stop, true);
    top.bench.run_for(20 * kUs);
    uint32_t cause = top.read(reg::kCause, "cause after obs_clk stopped");
    tally.check(cause & cause::kObsStopped, "obs clock stop not in the cause (0x%03x)", cause);
    uint32_t value = status(top);
    uint32_t end = (value >> 24) & 7;
    tally.check((end == kEndTrip || end == kEndObservationLost) && ((value >> 20) & 7) == uint32_t(kBranch),
                "capture ended with status %u on branch %u, expected trip or observation lost on branch %d", end,
                (value >> 20) & 7, kBranch);
    tally.note("capture cancelled with status %u", end);

    // Restore the clock, then wait for the crossing, arm and train
    top.obs.resume(top.bench.now() + 1 * kNs);
    top.wait_running(300 * kUs);
    top.arm("after obs_clk returned");
    engine_settings(top, false);
    train_observation(top);
    stop_and_count(top, expected);
    capture_again(top, expected, 1, "capture after obs_clk returned");
    check_log(top, {kDomainConv, kDomainObs, kDomainLms}, expected);
    top.run_groups(200);
}

// A host trip in a capture, and the re-arm
void trip_in_capture(Fixture& top)
{
    ready(top);
    Schedule schedule;
    write_schedule(top, schedule);
    clear_log(top);
    Expected expected;
    start_schedule(top);
    wait_step(top, kStepFill, kFillTime);
    top.bench.run_for(5 * kUs);

    top.host.start(false, reg::kHostTrip, 1);
    top.expect_trip(top.host.planned().issue, top.host.planned().issue + kHkReach);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    tally.check(top.host.last().status == kDone, "host trip gave 0x%02x", top.host.last().status);
    top.bench.run_for(5 * kUs);
    uint32_t value = status(top);
    tally.check(((value >> 24) & 7) == kEndTrip && ((value >> 20) & 7) == uint32_t(kBranch),
                "capture ended with status %u on branch %u, expected trip on branch %d", (value >> 24) & 7,
                (value >> 20) & 7, kBranch);
    tally.check(value & 1, "schedule stopped by the trip (status 0x%08x)", value);
    top.expect_read(reg::kCaptureEnds, 1, "one cancelled capture", 0xFFFF);

    // Check that nothing starts before the re-arm
    top.bench.run_for(50 * kUs);
    top.expect_read(reg::kCaptureCounts, 1, "no capture while disarmed");
    top.arm("after the host trip");
    wait_filled(top, 1, kFillTime);
    uint32_t engine = wait_fits(top, 1, kFitTime);
    check_fit(top, engine, kOutOfRange, expected, "capture after the re-arm");
    stop_and_count(top, expected);

    std::vector<LogEntry> log = read_log(top);
    bool trip = false;
    for (const LogEntry& entry : log)
        trip = trip || (entry.source == kSourceProtection && entry.code == 0 && (entry.argument & cause::kHost));
    tally.check(trip, "no log entry of the host trip");
    tally.check(count_entries(log, kSourceProtection, 1) >= 1, "no log entry of the accepted arm");
    tally.check(count_entries(log, kSourceCapture, 0, kBranch) == expected.filled,
                "%d capture filled entries, expected %d", count_entries(log, kSourceCapture, 0, kBranch),
                expected.filled);
    tally.check(count_entries(log, kSourceFit, int(kOutOfRange), kBranch) == 1, "fit ended entry missing");
    top.run_groups(200);
}

// The schedule starts before the first arm from power-up and waits for it
void first_capture(Fixture& top)
{
    top.obs_board.attach(top.settings.traffic.amplitude_rms, 0.85);
    top.power_up();
    top.start_traffic();
    top.wait_running();
    top.run_groups(200);
    load_cold_start(top, kBranch);
    train_observation(top);
    engine_settings(top, false);
    Schedule schedule;
    write_schedule(top, schedule);
    clear_log(top);
    Expected expected;
    start_schedule(top);

    top.bench.run_for(100 * kUs);
    uint32_t value = status(top);
    tally.check(value & 1, "schedule not running before the arm (status 0x%08x)", value);
    top.expect_read(reg::kCaptureCounts, 0, "no capture before the first arm");

    top.arm("first arm");
    wait_filled(top, 1, kFillTime);
    top.expect_read(reg::kCaptureEnds, 0, "the first capture after the arm filled");
    uint32_t engine = wait_fits(top, 1, kFitTime);
    check_fit(top, engine, kOutOfRange, expected, "first capture after the arm");
    stop_and_count(top, expected);
    check_log(top, {}, expected);
    top.run_groups(200);
}

// Field limits of the schedule registers, the largest wake number with a
// trigger timeout, and the smallest wake number and offset
void wake_limits(Fixture& top)
{
    ready(top);
    top.write(reg::kCaptureWake, 0, "wake number 0", kRefused);
    top.write(reg::kCaptureWake, 65536, "wake number above its field", kRefused);
    top.write(uint16_t(reg::kCaptureOffset + 7), 65536, "offset above its field", kRefused);
    top.write(reg::kCaptureTimeout, 65536, "timeout above its field", kRefused);
    top.write(reg::kCaptureOffsets, 0, "no offsets", kRefused);
    top.write(reg::kCaptureOffsets, 9, "nine offsets", kRefused);
    top.write(reg::kCapturePreDelay, 256, "pre-delay above its field", kRefused);
    top.write(reg::kCaptureBranches, 0, "no branches", kRefused);
    top.write(reg::kCaptureBranches, 0x100, "branches above the field", kRefused);

    Schedule schedule;
    schedule.wake = 65535;
    schedule.timeout = 1;
    write_schedule(top, schedule);
    clear_log(top);
    Expected expected;
    top.expect_read(reg::kCaptureWake, 65535, "largest wake number");

    // Time the trigger timeout of wake 65,535
    start_schedule(top);
    uint64_t started = top.host.last().issue;
    wait_step(top, kStepWake, 100 * kUs);
    uint64_t waking = top.bench.now();
    uint32_t ends = poll(top, reg::kCaptureEnds, 0xFFFF0000, 1u << 16, 300 * kUs, "trigger timeout");
    uint64_t ended = top.bench.now();
    double limit_us = 1024 * kSamplePs / 1e6;
    tally.note("wake step seen %.1f us after the start, trigger timeout seen %.1f us after it", (waking - started) / 1e6,
               (ended - waking) / 1e6);
    tally.check((ended - started) / 1e6 >= limit_us, "trigger timeout after %.1f us, before 1,024 samples (%.1f us)",
                (ended - started) / 1e6, limit_us);
    tally.check((ended - waking) / 1e6 <= limit_us + 25, "trigger timeout %.1f us after the wake step, beyond "
                "1,024 samples and the polling time", (ended - waking) / 1e6);
    uint32_t value = status(top);
    tally.check(((value >> 24) & 7) == kEndTriggerTimeout && ((value >> 20) & 7) == uint32_t(kBranch),
                "entry ended with status %u on branch %u, expected trigger timeout", (value >> 24) & 7,
                (value >> 20) & 7);
    tally.check((top.read(reg::kCaptureCounts, "counts") & 0xFFFF) == 0, "a capture started on wake 65,535");
    tally.note("capture ends 0x%08x", ends);
    stop_and_count(top, expected);

    // Fill with the smallest wake number and offset
    schedule.wake = 1;
    schedule.timeout = 256;
    schedule.offsets = {0};
    write_schedule(top, schedule);
    capture_again(top, expected, 1, "wake 1, offset 0");
    check_log(top, {}, expected);
    top.run_groups(200);
}

// The largest offset, 65,535 samples after the wake
void offset_limit(Fixture& top)
{
    ready(top);
    Schedule schedule;
    schedule.offsets = {65535};
    write_schedule(top, schedule);
    top.expect_read(reg::kCaptureOffset, 65535, "largest offset");
    clear_log(top);
    Expected expected;
    start_schedule(top);
    wait_step(top, kStepOffset, 200 * kUs);
    uint64_t counting = top.bench.now();
    double offset_us = 65535 * kSamplePs / 1e6;
    top.bench.run_until(counting + uint64_t((offset_us - 60) * kUs));
    uint32_t value = status(top);
    tally.check(((value >> 1) & 7) == kStepOffset, "schedule left the offset step %.1f us after it began (status 0x%08x)",
                (top.bench.now() - counting) / 1e6, value);
    tally.check((top.read(reg::kCaptureCounts, "counts") & 0xFFFF) == 0, "capture started before its offset");
    wait_filled(top, 1, 400 * kUs);
    uint32_t engine = wait_fits(top, 1, kFitTime);
    check_fit(top, engine, kOutOfRange, expected, "offset 65,535");
    stop_and_count(top, expected);
    check_log(top, {}, expected);
    top.run_groups(200);
}

// A branch that never wakes ends each of its entries by the trigger timeout
// and the schedule goes on to the next branch
constexpr int kSilentBranch = 5;

void no_wakes(Fixture& top)
{
    top.shape_traffic = [](txc::Group& group) { group.payload &= uint16_t(~(1u << kSilentBranch)); };
    ready(top);
    Schedule schedule;
    schedule.branches = uint8_t(1u << kSilentBranch | 1u << kBranch);
    schedule.timeout = 1;
    write_schedule(top, schedule);
    clear_log(top);
    Expected expected;
    start_schedule(top);

    uint32_t ends = poll(top, reg::kCaptureEnds, 0xFFFF0000, 1u << 16, 300 * kUs, "trigger timeout of the silent branch");
    uint32_t value = status(top);
    tally.check(((value >> 24) & 7) == kEndTriggerTimeout && ((value >> 20) & 7) == uint32_t(kSilentBranch),
                "entry ended with status %u on branch %u, expected trigger timeout on branch %d", (value >> 24) & 7,
                (value >> 20) & 7, kSilentBranch);
    uint32_t counts = wait_filled(top, 1, kFillTime);
    value = status(top);
    tally.check(((value >> 16) & 7) == uint32_t(kBranch), "last filled branch %u, expected %d", (value >> 16) & 7,
                kBranch);
    uint32_t engine = wait_fits(top, 1, kFitTime);
    check_fit(top, engine, kOutOfRange, expected, "branch after the silent one");
    ends = top.read(reg::kCaptureEnds, "capture ends");
    tally.check((ends >> 16) >= 2, "the silent branch took its turn once only (ends 0x%08x)", ends);
    tally.note("capture counts 0x%08x, ends 0x%08x", counts, ends);
    stop_and_count(top, expected);
    for (int s = 0; s < 8; ++s)
        top.expect_read(fit_register(kSilentBranch, 8 + s), 0, "no fit of the silent branch");
    check_log(top, {}, expected);
    top.run_groups(200);
}

// Branch position rule across a whole-sample jump of the window
int branch_position(int pb, int pc, int shift, bool located)
{
    if (!located)
        return pc;
    int difference = pc - pb;
    int jump = (difference >= 0 ? (difference + 64) / 128 : -((-difference + 64) / 128)) * 128;
    int carried = pb + jump;
    return carried + ((pc - carried + ((1 << shift) >> 1)) >> shift);
}

// Observation training without the eye scan, on the taps that the scan
// chooses on this bench (LANE_EYE [14:8] of capture_fit)
void train_observation_fixed(Fixture& top)
{
    top.write(uint16_t(kObs | 0x010), 26, "lane 0 tap");
    top.write(uint16_t(kObs | 0x011), 20, "lane 1 tap");
    top.write(uint16_t(kObs | 0x003), 1, "tap override");
    converter_control(top, 0x08);
    top.write(reg::kObsControl, 1, "observation retrain");
    poll(top, reg::kObsStatus, 0x7, 3, 100 * kUs, "observation receiver in training");
    converter_control(top, 0x00);
    top.bench.run_for(2 * kUs);
    poll(top, reg::kObsStatus, 0xF, 0xC, 50 * kUs, "observation receiver locked");
}

// The bb/obs phase wanders over the case, and the baseband starts at a
// phase that puts a sample boundary of the observation window inside the
// wander, so a later capture opens its window a sample later than the first
void phase_drift(Fixture& top)
{
    bring_up(top);
    load_cold_start(top, kBranch);
    train_observation_fixed(top);
    engine_settings(top, false);
    Schedule schedule;
    write_schedule(top, schedule);
    clear_log(top);
    Expected expected;
    start_schedule(top);

    const int shift = 2;
    int fits = int(plusarg_int("drift_fits", 3));
    int pb = 0;
    bool located = false;
    bool jumped = false;
    for (int n = 1; n <= fits; ++n) {
        uint32_t engine = wait_fits(top, uint32_t(n), kFitTime + kFillTime);
        if (n == fits)
            stop_and_count(top, expected);
        check_fit(top, engine, kOutOfRange, expected, "fit across the drift");
        FitResult fit = fit_result(top, kBranch);
        uint32_t crossing = top.read(reg::kCrossing, "crossing");
        tally.note("crossing fill %u, lowest %u, highest %u", crossing & 0xF, (crossing >> 4) & 0xF,
                   (crossing >> 8) & 0xF);
        int want = branch_position(pb, fit.capture_position, shift, located);
        tally.check(fit.position == want, "fit %d: position %d from capture position %d and branch position %d, "
                    "expected %d", n, fit.position, fit.capture_position, pb, want);
        if (located && std::abs(fit.capture_position - pb) >= 64) {
            jumped = true;
            tally.note("fit %d: the window moved by a whole sample (capture position %d, branch position %d)", n,
                       fit.capture_position, pb);
        }
        pb = fit.position;
        located = true;
    }
    tally.check(jumped, "no capture saw the window move by a whole sample, so the drift did not cross a sample");
    check_log(top, {}, expected);
    top.run_groups(200);
}

// The crossing fill runs at 7 and leaves its window of 5 to 9 after a drift
// of 2 to 3 clk_conv cycles (16.3 to 24.4 ns) either way, depending on the
// phase at its start, so the wander stays on one side and below 25 ns. A
// baseband start of 26 ns puts a window boundary inside the wander, found by
// trial.
void set_phase_drift(Settings& settings)
{
    settings.wander_ps = 24000;
    settings.wander_period_ps = 9.6e9;
    settings.baseband_start = 26 * kNs;
}

// Host words of a set that differ from the writable bank, then the commit
void host_set(Fixture& top, int branch, const txc::BranchParams& from, const txc::BranchParams& to, bool commit)
{
    uint32_t old_words[txc::ParamBanks::kWords];
    uint32_t new_words[txc::ParamBanks::kWords];
    txc::ParamBanks::params_to_words(from, old_words);
    txc::ParamBanks::params_to_words(to, new_words);
    int written = 0;
    for (int w = 0; w < txc::ParamBanks::kWords; ++w) {
        if (old_words[w] == new_words[w])
            continue;
        top.write(param_register(branch, w), new_words[w], "host parameter word");
        top.board.host_write(Scoreboard::kParamWord, branch, w, new_words[w], top.host.last().status,
                             top.host.last().issue + kBbReach);
        ++written;
    }
    tally.note("%d words of branch %d written by the host", written, branch);
    if (!commit)
        return;

    // Commit inside a long symbol, because the reference takes a commit at
    // the end of its access time and a symbol start in that time is ambiguous
    std::vector<txc::Group> groups(600);
    for (size_t g = 0; g < groups.size(); ++g) {
        for (int b = 0; b < txc::kBranches; ++b)
            groups[g].s[b] = txc::Sample{int16_t(noise.range(-6000, 6000)), int16_t(noise.range(-6000, 6000))};
        groups[g].payload = uint16_t((g == 0 ? txc::kStartFlag : 0) | 0xFF);
    }
    top.baseband.clear_queue();
    top.baseband.send(groups);
    top.restart_traffic();
    top.use_traffic(false);
    top.bench.run_for(uint64_t(40 * kGroupPs));
    top.write(uint16_t(reg::kBank + branch), 1, "host commit");
    top.board.host_write(Scoreboard::kCommit, branch, 0, 1, top.host.last().status, top.host.last().issue + kBbReach);
    top.bench.run_until(top.bench.now() + uint64_t((top.baseband.queued() + 1) * kGroupPs));
    top.use_traffic(true);
}

txc::BranchParams cold_start_params(Fixture& top, int branch)
{
    txc::Complex c0 = top.obs_board.cold_start(branch, kTargetGainField);
    txc::BranchParams params = txc::default_params(branch);
    for (int k = 0; k < txc::kWeights; ++k)
        params.wi[k] = params.wq[k] = 0;
    params.wi[0] = int32_t(std::lround(c0.real() * 65536.0));
    params.wq[0] = int32_t(std::lround(c0.imag() * 65536.0));
    return params;
}

uint32_t wait_active(Fixture& top, int branch, uint32_t bank)
{
    return poll(top, uint16_t(reg::kBank + branch), 3, bank, 100 * kUs, "host set swapped in");
}

// C1: the host changes the poles and commits while an old capture is
// fitted and another waits, then clears the branch
void review_c1(Fixture& top)
{
    ready(top, true);
    Schedule schedule;
    write_schedule(top, schedule);
    clear_log(top);
    Expected expected;
    start_schedule(top);
    wait_filled(top, 2, 2 * kFillTime);
    stop_and_count(top, expected);
    uint32_t value = status(top);
    tally.check(((value >> 12) & 0xF) == 0xE || ((value >> 12) & 0xF) == 0xB,
                "buffers not one with the engine and one full (status 0x%08x)", value);

    // Commit new poles in bank B while the first fit runs
    txc::BranchParams old_set = cold_start_params(top, kBranch);
    txc::BranchParams new_set = old_set;
    new_set.a[0] += 64;
    host_set(top, kBranch, txc::default_params(kBranch), new_set, true);
    wait_active(top, kBranch, 1);
    tally.check(top.read(reg::kEngineStatus, "engine status") & 1, "the first fit ended before the host commit");

    // Expect the write of the old capture to be refused
    uint32_t engine = wait_fits(top, 1, kFitTime);
    check_fit(top, engine, kWriteRefused, expected, "fit of a capture older than the host commit");
    engine_settings(top, false);

    // Clear while the second fit runs and a third capture waits
    start_schedule(top);
    wait_filled(top, 1, kFillTime);
    stop_and_count(top, expected);
    tally.check(top.read(reg::kEngineStatus, "engine status") & 1, "the second fit ended before the clear");
    top.write(kClear, 1u << kBranch, "clear the branch");
    engine = wait_fits(top, 3, 100 * kUs);
    check_fit(top, engine, kDropped, expected, "waiting buffer at the clear");
    expected.fits.push_back(kDropped);
    top.expect_read(fit_register(kBranch, 8 + int(kDropped)), 2, "two dropped fits");
    top.expect_read(fit_register(kBranch, 8 + int(kWriteRefused)), 1, "one refused write");
    top.expect_read(fit_register(kBranch, 8 + int(kOk)), 0, "no fit written");

    // Check that the host's set stands
    uint32_t words[txc::ParamBanks::kWords];
    txc::ParamBanks::params_to_words(new_set, words);
    top.expect_read(uint16_t(reg::kBank + kBranch), 1, "host bank active, nothing ready", 3);
    for (int w : {0, 32, 40, 50})
        top.expect_read(param_register(kBranch, 64 + w), words[w], "host word in the active bank");

    capture_again(top, expected, 4, "capture after the clear");
    check_log(top, {}, expected);
    top.run_groups(200);
}

// Traffic in which the capture branch wakes once and then stays on for more
// than a capture, so that every fit uses the same number of samples
void long_wakes(Fixture& top)
{
    struct State {
        bool on = false;
        int groups = 0;
    };
    auto state = std::make_shared<State>();
    top.shape_traffic = [state](txc::Group& group) {
        if (group.payload & txc::kStartFlag) {
            if (state->on && state->groups >= 4400) {
                state->on = false;
                state->groups = 0;
            } else if (!state->on && state->groups > 0) {
                state->on = true;
                state->groups = 0;
            }
        }
        ++state->groups;
        group.payload = uint16_t((group.payload & ~(1u << kBranch)) | (state->on ? 1u << kBranch : 0u));
    };
}

// C3: a clear that lands between the fold and the normalise must drop the fit
void review_c3(Fixture& top)
{
    long_wakes(top);
    ready(top);
    top.write(kPowerThreshold, 0, "every woken sample used");

    // Keep both fits full, because the clear of the second fit is aimed
    // from the phases of the first, and a located branch would be tracked
    top.write(kTrackLength, 0, "full fits only");
    Probe& phase = top.bench.probe("txcomp_top.engine.phase");
    Probe& clear = top.bench.probe("txcomp_top.engine.clear");
    tally.check(phase.found() && clear.found(), "engine phase and clear are not visible in this build");
    if (!phase.found() || !clear.found())
        return;
    Schedule schedule;
    write_schedule(top, schedule);
    clear_log(top);
    Expected expected;

    // Measure the phases of a first fit of this traffic
    start_schedule(top);
    top.bench.wait_for([&] { return phase.get() != kIdle; }, kFillTime);
    uint64_t take = top.bench.now();
    stop_and_count(top, expected);
    top.bench.wait_for([&] { return phase.get() == kCopy; }, kFitTime);
    uint64_t copy = top.bench.now();
    top.bench.wait_for([&] { return phase.get() == kSolve; }, 100 * kUs);
    uint64_t solve = top.bench.now();
    tally.note("first fit: copy %.3f us and solve %.3f us after the take", (copy - take) / 1e6,
               (solve - take) / 1e6);
    uint32_t engine = wait_fits(top, 1, kFitTime);
    check_fit(top, engine, kOutOfRange, expected, "measured fit");

    // Aim the clear of the second fit at the middle of copy and fold
    start_schedule(top);
    top.bench.wait_for([&] { return phase.get() != kIdle; }, kFillTime);
    uint64_t aim = top.bench.now() + (copy - take) + (solve - copy) / 2;
    stop_and_count(top, expected);
    uint64_t reach = 2 * 40 * kNs + 4 * 16276;
    SpiHost::Result planned = top.host.plan(false, aim);
    uint64_t lead = planned.issue - planned.start;
    top.host.start_no_earlier(aim - lead - reach);
    top.bench.run_until(aim - lead - reach - 1 * kNs);
    top.host.start(false, kClear, 1u << kBranch);
    int landed = -1;
    uint64_t landed_at = 0;
    top.bench.wait_for(
        [&] {
            if (landed < 0 && ((clear.get() >> kBranch) & 1)) {
                landed = int(phase.get());
                landed_at = top.bench.now();
            }
            return !top.host.busy();
        },
        100 * kUs);
    tally.check(top.host.last().status == kDone, "clear gave 0x%02x", top.host.last().status);
    tally.note("clear reached the engine in phase %d, %.3f us from the aim", landed,
               (double(landed_at) - double(aim)) / 1e6);
    tally.check(landed == kCopy || landed == kFold, "the clear landed in engine phase %d, not between fold and "
                "normalise, so the case did not reach its window", landed);
    engine = wait_fits(top, 2, kFitTime);
    check_fit(top, engine, kDropped, expected, "fit cleared between fold and normalise");
    top.expect_read(uint16_t(reg::kBank + kBranch), 0, "no bank written by the dropped fit", 3);
    top.expect_read(fit_register(kBranch, 8 + int(kOk)), 0, "no fit written");

    capture_again(top, expected, 3, "capture after the clear");
    check_log(top, {}, expected);
    top.run_groups(200);
}

// Two corrupted control words in a row, a few groups ahead
uint64_t framing_loss(Fixture& top)
{
    uint64_t index = top.baseband.sent() + top.baseband.queued() + 4;
    top.baseband.corrupt(index, 0x0800);
    top.baseband.corrupt(index + 1, 0x8000);
    uint64_t at = top.bench.now() + uint64_t((index + 2 - top.baseband.sent()) * kGroupPs);
    top.expect_trip(at - kGroup, at + kTripReach);
    return at;
}

constexpr uint64_t kOutage = 2 * 1000 * kUs;

// C4: a framing loss of 2 ms. The models step on every group time of the
// outage, so the first woken samples after the re-arm match the reference.
void review_c4_framing(Fixture& top)
{
    ready(top);
    top.run_groups(300);
    top.wait_burst();
    uint64_t at = framing_loss(top);
    top.bench.run_until(at + 5 * kUs);
    uint32_t cause = top.read(reg::kCause, "trip cause");
    tally.check(cause & cause::kFraming, "framing loss not in the trip cause (0x%03x)", cause);

    int training = int(kOutage / kGroup);
    tally.note("baseband sends training for %d groups", training);
    top.relink(training);
    top.wait_running(kOutage + 500 * kUs);
    top.bench.run_until(at + kOutage);
    top.arm("after the outage");
    top.run_groups(1500);

    Schedule schedule;
    write_schedule(top, schedule);
    Expected expected;
    clear_log(top);
    capture_again(top, expected, 1, "capture after the outage");
    check_log(top, {}, expected);
}

// C4: a clk_bb reset with a late link. The crossing source stays live
// until the crossing runs again, so the arm is refused until the link is
// up, and the models step on every group time of the wait.
void review_c4_bb_reset(Fixture& top)
{
    ready(top);
    top.run_groups(300);

    // Reset inside an empty symbol, so that no enable is high at the reset
    std::vector<txc::Group> groups(400);
    groups[0].payload = txc::kStartFlag;
    top.baseband.clear_queue();
    top.baseband.send(groups);
    top.restart_traffic();
    top.bench.run_for(uint64_t(100 * kGroupPs));
    tally.check(top.bench.pins().pa_en == 0, "an enable is high inside the empty symbol");
    uint64_t from = top.bench.now();
    top.board.disturbed_from(from, true);
    reset_under_access(top, {kDomainBb});
    top.bench.run_for(10 * kUs);

    // Arm while the link is down
    top.set_lead_hold(top.settings.lead, top.settings.hold);
    top.expect_read(reg::kLinkStatus, 0, "no link before the arm", 0x2);
    top.write(reg::kCause, cause::kAll, "clear trip causes");
    top.write(reg::kArm, 1, "arm with the link down", kRefused);
    uint32_t live = top.read(reg::kLive, "live sources with the link down");
    top.expect_read(reg::kArm, 0x10, "arm refused by a live source", 0x11);
    tally.note("arm with the link down refused, live sources 0x%04x", live);
    top.bench.run_for(kOutage);

    // Bring the link up and arm before the first woken symbol
    top.relink(300);
    top.wait_running(300 * kUs);
    top.arm("as soon as the link is up");
    top.run_groups(1500);

    Schedule schedule;
    write_schedule(top, schedule);
    Expected expected;
    clear_log(top);
    capture_again(top, expected, 1, "capture after the bb reset");
    check_log(top, {}, expected);
}

// C5: host parameter writes while clk_lms is held in reset across a clk_bb reset
void review_c5(Fixture& top)
{
    ready(top);
    top.hold_reset(kDomainLms, true);
    top.bench.run_for(5 * kUs);
    const int branch = 3;

    // Write a parameter word as the clk_bb reset ends
    txc::BranchParams params = txc::default_params(branch);
    for (int k = 0; k < txc::kWeights; ++k)
        params.wi[k] = params.wi[k] * 3 / 4;
    uint32_t words[txc::ParamBanks::kWords];
    txc::ParamBanks::params_to_words(params, words);
    top.host.start(true, reg::kBbIdentity, 0);
    SpiHost::Result first = top.host.planned();
    SpiHost::Result second = top.host.plan(false, first.end);
    uint64_t from = first.issue + 60 * kNs;
    uint64_t to = second.issue + 140 * kNs;
    top.pulse_reset(kDomainBb, from, to);
    top.expect_reset(from, from + 100 * kNs, true);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    const int word = txc::ParamBanks::kAddrWi;
    SpiHost::Result after = top.access(false, param_register(branch, word), words[word]);
    tally.note("parameter write as the clk_bb reset ends: status 0x%02x", after.status);
    tally.check(after.status == kDone || after.status == kTimeout,
                "parameter write as the clk_bb reset ends gave 0x%02x with clk_lms in reset", after.status);
    top.board.host_write(Scoreboard::kParamWord, branch, word, words[word], after.status, after.issue + kBbReach);

    // Write the rest of the set and commit it
    int refused = 0;
    for (int w = 0; w < txc::ParamBanks::kWords; ++w) {
        if (words[w] == 0)
            continue;
        SpiHost::Result result = top.access(false, param_register(branch, w), words[w]);
        if (result.status != kDone)
            ++refused;
        top.board.host_write(Scoreboard::kParamWord, branch, w, words[w], result.status, result.issue + kBbReach);
    }
    tally.check(refused == 0, "%d parameter writes refused while clk_lms is held in reset", refused);
    top.write(uint16_t(reg::kBank + branch), 1, "commit with clk_lms in reset");
    top.board.host_write(Scoreboard::kCommit, branch, 0, 1, top.host.last().status, top.host.last().issue + kBbReach);

    recover(top, {kDomainBb});
    top.run_groups(300);
    top.expect_read(uint16_t(reg::kBank + branch), 0, "the host's bank A active", 3);
    top.hold_reset(kDomainLms, false);
    top.bench.run_for(5 * kUs);
    engine_settings(top, false);

    Schedule schedule;
    write_schedule(top, schedule);
    Expected expected;
    clear_log(top);
    capture_again(top, expected, 1, "capture after clk_lms returned");
    check_log(top, {}, expected);
    top.run_groups(200);
}

// Second review, case 6: the host overwrites the bank of a waiting capture.
// The fit replays the copied set and the host's words stand.
void review_bank_overwrite(Fixture& top)
{
    ready(top, true);
    Schedule schedule;
    write_schedule(top, schedule);
    clear_log(top);
    Expected expected;
    start_schedule(top);
    wait_filled(top, 2, 2 * kFillTime);
    stop_and_count(top, expected);

    // Swap a host set into bank B, then write zero weights into bank A,
    // which both captures copied
    txc::BranchParams copied = cold_start_params(top, kBranch);
    txc::BranchParams host = copied;
    host.wi[0] = host.wi[0] * 101 / 100;
    host_set(top, kBranch, txc::default_params(kBranch), host, true);
    wait_active(top, kBranch, 1);
    txc::BranchParams zero = copied;
    for (int k = 0; k < txc::kWeights; ++k)
        zero.wi[k] = zero.wq[k] = 0;
    host_set(top, kBranch, copied, zero, false);
    tally.check(top.read(reg::kEngineStatus, "engine status") & 1, "the first fit ended before the overwrite");

    // Expect both fits refused, where a replay of zero weights finds no lag
    uint32_t engine = wait_fits(top, 1, kFitTime);
    check_fit(top, engine, kWriteRefused, expected, "fit of the first capture");
    engine = wait_fits(top, 2, kFitTime);
    check_fit(top, engine, kWriteRefused, expected, "fit of the waiting capture");
    FitResult fit = fit_result(top, kBranch);
    tally.check(fit.used > 0 && fit.target > 0, "the waiting capture was not fitted from its copied set");

    // Check the host's words in both banks
    uint32_t host_words[txc::ParamBanks::kWords];
    txc::ParamBanks::params_to_words(host, host_words);
    uint32_t zero_words[txc::ParamBanks::kWords];
    txc::ParamBanks::params_to_words(zero, zero_words);
    top.expect_read(uint16_t(reg::kBank + kBranch), 1, "host bank B active, nothing ready", 3);
    for (int w : {40, 50})
        top.expect_read(param_register(kBranch, 64 + w), host_words[w], "host word in the active bank");
    for (int w : {0, 40, 50})
        top.expect_read(param_register(kBranch, w), zero_words[w], "host word in the writable bank");

    // Load the copied set into bank A again and capture under it
    engine_settings(top, false);
    host_set(top, kBranch, zero, copied, true);
    wait_active(top, kBranch, 0);
    capture_again(top, expected, 3, "capture after the overwrite");
    check_log(top, {}, expected);
    top.run_groups(200);
}

}  // namespace

void add_directed_cases(std::vector<TestCase>& cases)
{
    const std::vector<TestCase> directed = {
        {"cap_reset_obs_capture", "clk_obs reset with a capture window open", "", nullptr, reset_obs_capture},
        {"cap_reset_obs_fit", "clk_obs reset while the engine fits", "", nullptr, reset_obs_fit},
        {"cap_reset_lms_capture", "clk_lms reset with a capture window open", "", nullptr, reset_lms_capture},
        {"cap_reset_lms_fit", "clk_lms reset while the engine fits", "", nullptr, reset_lms_fit},
        {"cap_reset_bb_capture", "clk_bb reset with a capture window open", "", nullptr, reset_bb_capture},
        {"cap_reset_bb_fit", "clk_bb reset while the engine fits", "", nullptr, reset_bb_fit},
        {"cap_reset_conv_capture", "clk_conv reset with a capture window open", "", nullptr, reset_conv_capture},
        {"cap_reset_conv_fit", "clk_conv reset while the engine fits", "", nullptr, reset_conv_fit},
        {"cap_reset_obs_lms", "clk_obs and clk_lms reset together with a capture window open", "", nullptr,
         reset_obs_lms_capture},
        {"cap_obs_clock_lost", "obs_clk stopped in a capture and restored", "", nullptr, obs_clock_lost},
        {"cap_trip_rearm", "host trip in a capture, re-arm", "", nullptr, trip_in_capture},
        {"cap_first_arm", "schedule started before the first arm, first capture after it", "", nullptr,
         first_capture},
        {"cap_wake_limits", "schedule field limits, wake 65,535 with a trigger timeout, wake 1 offset 0", "",
         nullptr, wake_limits},
        {"cap_offset_limit", "offset 65,535", "", nullptr, offset_limit},
        {"cap_no_wakes", "a branch with no wakes times out and the schedule goes on", "", nullptr, no_wakes},
        {"cap_phase_drift", "bb/obs phase drift across a sample between captures (finding C2)", "",
         set_phase_drift, phase_drift},
        {"cap_review_c1", "host pole change and clear during a fit, second buffer full (finding C1)", "", nullptr,
         review_c1},
        {"cap_review_c3", "clear between fold and normalise (finding C3)", "", nullptr, review_c3},
        {"cap_review_c4_framing", "framing loss of 2 ms, first wakes after the re-arm (finding C4)", "", nullptr,
         review_c4_framing},
        {"cap_review_c4_bb_reset", "clk_bb reset and an arm before the link is up (finding C4)", "", nullptr,
         review_c4_bb_reset},
        {"cap_review_c5", "host parameter writes with clk_lms held in reset across a clk_bb reset (finding C5)",
         "", nullptr, review_c5},
        {"cap_bank_overwrite", "host overwrites the bank of a waiting capture (second review, case 6)", "",
         nullptr, review_bank_overwrite},
    };
    cases.insert(cases.end(), directed.begin(), directed.end());
}

}  // namespace capture

}  // namespace tb
