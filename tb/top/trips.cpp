// Trip sources at the pins
#include <algorithm>
#include <cctype>
#include <cstdio>
#include <string>
#include <vector>

#include "Vtop.h"
#include "tests.hpp"

namespace tb {

namespace {

constexpr uint64_t kGroup = uint64_t(kGroupPs);
constexpr uint64_t kTripReach = 600 * kNs;

// A group reaches the lookahead output this long after its first bit
constexpr uint64_t kToLookahead = uint64_t((14 + txc::kLookahead) * kCyclePs);

// Frequency step of the clock monitor cases, beyond the 2.1 percent window
constexpr double kFastRate = 1.03;

txc::Random noise(0x7219);

std::vector<txc::Group> symbol(int groups, uint8_t mask, bool full_scale = false)
{
    std::vector<txc::Group> result(static_cast<size_t>(groups));
    for (int g = 0; g < groups; ++g) {
        for (int b = 0; b < txc::kBranches; ++b) {
            if (full_scale)
                result[size_t(g)].s[b] = txc::Sample{32767, 32767};
            else
                result[size_t(g)].s[b] =
                    txc::Sample{int16_t(noise.range(-6000, 6000)), int16_t(noise.range(-6000, 6000))};
        }
        result[size_t(g)].payload = uint16_t((g == 0 ? txc::kStartFlag : 0) | mask);
    }
    return result;
}

// Wait for a queued group to start on the pins and return its time
uint64_t group_start(Fixture& top, uint64_t index)
{
    top.bench.wait_for([&] { return top.baseband.sent() > index; }, 200 * kUs);
    return top.bench.now();
}

// Start a woken symbol on every branch and wait until its data is at the
// converter pins, so that a cause falls well inside it
void burst(Fixture& top, int groups)
{
    uint64_t first = top.baseband.sent();
    top.baseband.clear_queue();
    top.baseband.send(symbol(groups, 0xFF));
    top.restart_traffic();
    uint64_t start = group_start(top, first);
    top.bench.run_until(start + uint64_t(top.board.expected_latency()) + 8 * kGroup);
    uint64_t data = top.receiver.last_data_high();
    tally.check(top.bench.pins().pa_en == 0xFF && data + 20 * kNs >= top.bench.now(),
                "no burst on every branch at the pins (pa_en 0x%02x)", top.bench.pins().pa_en);
}

void write_done(Fixture& top, uint16_t address, uint32_t data, const char* what)
{
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    tally.check(top.host.last().status == kDone, "%s: write 0x%x to 0x%04x gave 0x%02x", what, data, address,
                top.host.last().status);
}

// Stimuli, each returns the time of its cause

uint64_t framing_cause(Fixture& top, int)
{
    burst(top, 400);
    uint64_t index = top.baseband.sent() + 4;
    top.baseband.corrupt(index, 0x0800);
    top.baseband.corrupt(index + 1, 0x8000);
    uint64_t cause = group_start(top, index);
    top.expect_trip(cause + kGroup, cause + 2 * kGroup + kTripReach);
    return cause;
}

uint64_t crossing_cause(Fixture& top, int)
{
    burst(top, 400);
    top.host.start(false, reg::kRealign, 1);
    uint64_t issue = top.host.planned().issue;
    top.expect_trip(issue, issue + kBbReach + kTripReach);
    top.board.disturbed_from(issue, true);
    write_done(top, reg::kRealign, 1, "realign while the crossing runs");
    return issue;
}

uint64_t conv_reset_cause(Fixture& top, int)
{
    burst(top, 400);
    uint64_t from = top.bench.now() + 50 * kNs;
    top.pulse_reset(kDomainConv, from, from + 200 * kNs);
    top.expect_trip(from, from + kTripReach, true);
    top.board.disturbed_from(from - kGroup, true);
    return from;
}

// Variant 0 resets in a burst. Variant k resets k cycles before the enables
// of a burst rise at the pins, so that the rise is still in the crossing.
uint64_t bb_reset_cause(Fixture& top, int variant)
{
    uint64_t from;
    if (variant == 0) {
        burst(top, 400);
        from = top.bench.now() + 50 * kNs;
    } else {
        uint64_t first = top.baseband.sent();
        top.baseband.clear_queue();
        top.baseband.send(symbol(64, 0x00));
        top.baseband.send(symbol(400, 0xFF));
        top.restart_traffic();
        uint64_t start = group_start(top, first + 64);
        double lead = top.settings.lead * kCyclePs + kClockPs + double(top.receiver.enable_advance());
        uint64_t rise = start + uint64_t(top.board.expected_latency() - lead);
        from = rise - uint64_t(variant * kCyclePs);
    }
    top.pulse_reset(kDomainBb, from, from + 200 * kNs);
    top.expect_reset(from, from + 100 * kNs, true);
    return from;
}

uint64_t host_cause(Fixture& top, int)
{
    burst(top, 400);
    top.host.start(false, reg::kHostTrip, 1);
    uint64_t issue = top.host.planned().issue;
    top.expect_trip(issue, issue + kHkReach);
    write_done(top, reg::kHostTrip, 1, "host trip");
    return issue;
}

uint64_t obs_stop_cause(Fixture& top, int)
{
    burst(top, 400);
    uint64_t stop = top.bench.now();
    top.obs.stop();
    top.expect_trip(stop, stop + 2 * kUs);
    top.board.disturbed_from(stop, true);
    return stop;
}

// The PLL models drop LOCK when their reference misses 4.5 periods, so a
// gap of 16 periods takes the lock without a clock-stop trip
uint64_t obs_lock_cause(Fixture& top, int)
{
    burst(top, 400);
    uint64_t stop = top.bench.now();
    top.obs.stop();
    top.expect_trip(stop, stop + 2 * kUs);
    top.board.disturbed_from(stop, true);
    top.bench.run_until(stop + uint64_t(16 * kObsClockPs));
    top.obs.resume(top.bench.now() + 1 * kNs);
    return stop;
}

uint64_t bb_lock_cause(Fixture& top, int)
{
    burst(top, 400);
    uint64_t stop = top.bench.now();
    top.baseband.stop();
    top.expect_reset(stop, stop + 2 * kUs);
    top.board.disturbed_from(stop, false);
    top.bench.run_until(stop + uint64_t(16 * kClockPs));
    top.relink(400);
    top.baseband.start(top.bench.now() + 1 * kNs);
    return stop;
}

uint64_t bb_frequency_cause(Fixture& top, int)
{
    burst(top, 400);
    uint64_t cause = top.bench.now();
    top.baseband.set_rate(kFastRate);
    top.expect_trip(cause, cause + 2 * kUs);
    top.board.disturbed_from(cause, true);
    return cause;
}

uint64_t obs_frequency_cause(Fixture& top, int)
{
    burst(top, 400);
    uint64_t cause = top.bench.now();
    top.obs.set_rate(kFastRate);
    top.expect_trip(cause, cause + 2 * kUs);
    top.board.disturbed_from(cause, true);
    return cause;
}

// Both clocks fast together keep the crossing filled, so only the frequency
// monitors can see it. Their window is 25 us, which is too long for a trip
// window in the scoreboard, so its trip is given once the kill is seen.
uint64_t both_frequency_cause(Fixture& top, int)
{
    burst(top, 2000);
    uint64_t cause = top.bench.now();
    top.baseband.set_rate(kFastRate);
    top.obs.set_rate(kFastRate);
    top.guard.expect_kill(cause, cause + 51 * kUs, false, "clock frequency");
    top.board.disturbed_from(cause, true);
    Vtop& pins = top.bench.pins();
    if (!top.bench.wait_for([&] { return pins.pa_en == 0; }, 55 * kUs))
        return cause;
    top.board.expect_trip(top.bench.now() - 20 * kNs, top.bench.now() + 240 * kNs);

    // Only the frequency monitors may have seen it
    uint32_t first = top.read(reg::kCause, "trip cause at the kill");
    tally.check((first & ~(cause::kBbFrequency | cause::kObsFrequency)) == 0,
                "clock frequency: cause 0x%04x at the kill, beyond the frequency monitors", first);
    return cause;
}

// Full-scale samples saturate the corrector output on every branch. The
// source trips on the sample that brings the count of a window to its
// threshold, so the cause is that sample at the lookahead output.
constexpr uint32_t kOverdriveWindow = 256;
constexpr uint32_t kOverdriveThreshold = 8;

uint64_t overdrive_cause(Fixture& top, int)
{
    top.write(reg::kOverdriveWindow, kOverdriveWindow, "overdrive window");
    top.write(reg::kOverdriveThreshold, kOverdriveThreshold, "overdrive threshold");
    burst(top, 400);
    top.baseband.clear_queue();
    uint64_t index = top.baseband.sent();
    top.baseband.send(symbol(600, 0xFF, true));
    uint64_t cause = group_start(top, index) + kToLookahead + (kOverdriveThreshold - 1) * kGroup;
    top.expect_trip(cause, cause + 2 * kUs);
    return cause;
}

// A limit of 1.5 on w[0] and a w[0] of +2.0 on branch 0, active from the
// next symbol start. The limit applies to words written after it.
constexpr uint32_t kRangeW0 = 98304;

uint64_t range_cause(Fixture& top, int)
{
    top.write(reg::kRangeW0, kRangeW0, "w[0] limit");
    burst(top, 1500);
    uint64_t index = top.baseband.sent() + top.baseband.queued();
    top.baseband.send(symbol(200, 0xFF));
    uint16_t word = uint16_t(reg::kParam + txc::ParamBanks::kAddrWi);
    top.write(word, 0x1FFFF, "out-of-range w[0]");
    top.board.host_write(Scoreboard::kParamWord, 0, txc::ParamBanks::kAddrWi, 0x1FFFF, top.host.last().status,
                         top.host.last().issue + kBbReach);
    top.write(reg::kBank, 1, "commit the out-of-range set");
    top.board.host_write(Scoreboard::kCommit, 0, 0, 1, top.host.last().status, top.host.last().issue + kBbReach);
    uint64_t cause = group_start(top, index) + kToLookahead;
    top.expect_trip(cause, cause + 2 * kUs);
    return cause;
}

// Recoveries, which bring clocks and link back while the latch stays set

void no_recovery(Fixture&) {}

void relink_recovery(Fixture& top)
{
    top.relink(300);
    top.wait_running();
}

void crossing_recovery(Fixture& top) { top.wait_running(); }

void bb_reset_recovery(Fixture& top)
{
    top.relink(300);
    top.set_lead_hold(top.settings.lead, top.settings.hold);
    top.wait_running();
}

void obs_recovery(Fixture& top)
{
    top.bench.run_for(5 * kUs);
    top.obs.resume(top.bench.now() + 1 * kNs);
    top.wait_running(300 * kUs);
}

void obs_lock_recovery(Fixture& top) { top.wait_running(300 * kUs); }

void bb_lock_recovery(Fixture& top)
{
    top.bench.run_for(5 * kUs);
    top.set_lead_hold(top.settings.lead, top.settings.hold);
    top.wait_running();
}

// Hold the step over two monitor windows of 25 us, then realign, because
// the clk_conv phase to clk_bb has moved
void frequency_recovery(Fixture& top)
{
    top.bench.run_for(55 * kUs);
    top.baseband.set_rate(1.0);
    top.obs.set_rate(1.0);
    top.write(reg::kRealign, 1, "realign after the frequency step");
    top.wait_running(300 * kUs);
}

void overdrive_recovery(Fixture& top)
{
    top.write(reg::kOverdriveWindow, 4096, "overdrive window back to its reset value");
    top.write(reg::kOverdriveThreshold, 64, "overdrive threshold back to its reset value");
}

// The earlier set was written inside the limit, so its bank clears the
// source once it is active again. The commit lands somewhere in the bb
// access time, so it is made inside a long symbol, where no symbol start
// can make the moment matter.
void range_recovery(Fixture& top)
{
    uint64_t first = top.baseband.sent();
    top.baseband.clear_queue();
    top.baseband.send(symbol(800, 0xFF));
    top.restart_traffic();
    group_start(top, first + 8);
    top.write(reg::kBank, 1, "commit the earlier set again");
    top.board.host_write(Scoreboard::kCommit, 0, 0, 1, top.host.last().status, top.host.last().issue + kBbReach);
    top.write(reg::kRangeW0, 131071, "w[0] limit back to its reset value");
}

struct TripSource {
    const char* test;
    const char* name;
    uint32_t bits;        // cause bits that must be set
    uint32_t allowed;     // cause bits that may come with them
    double limit_us;      // from the cause to every output at zero
    uint64_t (*cause)(Fixture&, int variant);
    void (*recover)(Fixture&);
    int variant;
};

// The frequency monitors alone are second sources, and the timing budget
// gives them 50.2 us. The realign after a frequency step raises the
// crossing fault, so that bit is allowed on those rows. The gearing start
// holds clk_bb while the bb PLL locks again, and the bb frequency monitor,
// which counts clk_bb, then sees a short window.
const TripSource sources[] = {
    {"trip_link", "framing loss", cause::kFraming, cause::kCrossing, 2.0, framing_cause, relink_recovery, 0},
    {"trip_link", "crossing fault", cause::kCrossing, 0, 2.0, crossing_cause, crossing_recovery, 0},
    {"trip_link", "clk_conv reset", cause::kConvReset, cause::kCrossing, 2.0, conv_reset_cause, crossing_recovery, 0},
    {"trip_link", "host trip", cause::kHost, 0, 2.0, host_cause, no_recovery, 0},
    {"trip_clocks", "obs clock stopped", cause::kObsStopped,
     cause::kObsLock | cause::kObsFrequency | cause::kConvReset | cause::kCrossing, 2.0, obs_stop_cause,
     obs_recovery, 0},
    {"trip_clocks", "obs PLL lock", cause::kObsLock, cause::kObsStopped | cause::kConvReset | cause::kCrossing, 2.0,
     obs_lock_cause, obs_lock_recovery, 0},
    {"trip_clocks", "bb clock frequency", cause::kBbFrequency, cause::kCrossing | cause::kFraming, 2.0,
     bb_frequency_cause, frequency_recovery, 0},
    {"trip_clocks", "obs clock frequency", cause::kObsFrequency, cause::kCrossing, 2.0, obs_frequency_cause,
     frequency_recovery, 0},
    {"trip_clocks", "bb and obs frequency", cause::kBbFrequency | cause::kObsFrequency, cause::kCrossing, 50.2,
     both_frequency_cause, frequency_recovery, 0},
    {"trip_bb_reset", "bb PLL lock", cause::kBbLock,
     cause::kFraming | cause::kBbReset | cause::kCrossing | cause::kBbFrequency, 2.0, bb_lock_cause,
     bb_lock_recovery, 0},
    {"trip_bb_reset", "clk_bb reset in a burst", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 0},
    {"trip_bb_reset", "clk_bb reset, rise +2", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 2},
    {"trip_bb_reset", "clk_bb reset, rise +6", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 6},
    {"trip_protect", "output overdrive", cause::kOverdrive, 0, 2.0, overdrive_cause, overdrive_recovery, 0},
    {"trip_protect", "pre-gain range", cause::kRange, cause::kOverdrive, 2.0, range_cause, range_recovery, 0},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +1", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 1},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +2", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 2},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +3", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 3},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +4", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 4},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +5", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 5},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +6", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 6},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +7", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 7},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +8", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 8},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +9", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 9},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +10", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 10},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +11", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 11},
    {"trip_bb_reset_sweep", "clk_bb reset, rise +12", cause::kBbReset, cause::kCrossing, 2.0, bb_reset_cause,
     bb_reset_recovery, 12},
};

struct Measured {
    const TripSource* source;
    double enables_ns;
    double outputs_ns;
    uint32_t cause_read;
    bool passed;
};

// Row name as the moment of its checks, "clk_bb reset, rise +4" as clk_bb_reset_rise_4
std::string moment_of(const char* name)
{
    std::string moment;
    for (const char* p = name; *p; ++p) {
        if (std::isalnum(static_cast<unsigned char>(*p)))
            moment += char(std::tolower(static_cast<unsigned char>(*p)));
        else if (!moment.empty() && moment.back() != '_')
            moment += '_';
    }
    while (!moment.empty() && moment.back() == '_')
        moment.pop_back();
    return moment;
}

Measured run_source(Fixture& top, const TripSource& source)
{
    tally.note("trip source %s: stimulus", source.name);
    tally.set_moment(moment_of(source.name));
    long failed_before = tally.failed();
    uint64_t limit = uint64_t(source.limit_us * kUs);

    // Time from the cause to the last enable and the last data bit
    uint64_t cause = source.cause(top, source.variant);
    top.bench.run_until(std::max(top.bench.now(), cause + limit + 1 * kUs));
    uint64_t enable = top.receiver.last_enable_high();
    uint64_t data = std::max(enable, top.receiver.last_data_high());
    Measured result{&source, enable > cause ? (enable - cause) / 1000.0 : 0.0,
                    data > cause ? (data - cause) / 1000.0 : 0.0, 0, false};
    tally.note("%s: enables low %.1f ns and every output zero %.1f ns after the cause", source.name,
               result.enables_ns, result.outputs_ns);
    tally.check(result.outputs_ns <= source.limit_us * 1000.0, "[outputs_zero] %s: outputs zero only %.1f ns "
                "after the cause", source.name, result.outputs_ns);
    tally.check(top.bench.pins().pa_en == 0, "[enables_low] %s: pa_en is 0x%02x", source.name,
                top.bench.pins().pa_en);

    // Bring the clocks and link back and send wakes, which must stay off
    uint64_t woken = top.baseband.woken_sent();
    source.recover(top);
    top.run_groups(150);
    tally.check(top.guard.blocked(), "[guard_kill] %s: the guard saw no kill", source.name);
    tally.check(top.baseband.woken_sent() > woken, "[wakes_sent] %s: no woken group was sent while tripped",
                source.name);

    // Cause bits
    result.cause_read = top.read(reg::kCause, "trip cause");
    tally.check((result.cause_read & source.bits) == source.bits, "[cause_bits] %s: cause 0x%04x lacks 0x%04x",
                source.name, result.cause_read, source.bits);
    tally.check((result.cause_read & ~(source.bits | source.allowed)) == 0,
                "[cause_extra] %s: cause 0x%04x has bits beyond 0x%04x", source.name, result.cause_read,
                source.bits | source.allowed);

    // Re-arm, and the enables come back
    top.arm(source.name);
    top.wait_burst();
    top.run_groups(100);
    tally.set_moment("");
    result.passed = tally.failed() == failed_before;
    return result;
}

void trip_sources(Fixture& top)
{
    top.power_up();
    top.arm("power-up");
    top.start_traffic();
    top.wait_running();
    top.run_groups(200);

    std::vector<Measured> results;
    for (const TripSource& source : sources)
        if (top.name == source.test)
            results.push_back(run_source(top, source));

    // Table for the run record
    std::printf("trip table: %-22s %-6s %14s %14s %9s %-7s %s\n", "source", "bits", "enables low ns",
                "outputs 0 ns", "limit ns", "cause", "result");
    for (const Measured& m : results)
        std::printf("trip table: %-22s 0x%04x %14.1f %14.1f %9.0f 0x%04x  %s\n", m.source->name, m.source->bits,
                    m.enables_ns, m.outputs_ns, m.source->limit_us * 1000.0, m.cause_read,
                    m.passed ? "pass" : "FAIL");
}

}  // namespace

void add_trip_cases(std::vector<TestCase>& cases)
{
    cases.push_back({"trip_link", "framing loss, crossing fault, clk_conv reset and host trip, timed at the pins", "",
                     nullptr, trip_sources});
    cases.push_back({"trip_clocks", "obs clock stop, obs PLL lock and clock frequencies, timed at the pins", "",
                     nullptr, trip_sources});
    cases.push_back({"trip_bb_reset", "bb PLL lock, clk_bb reset in a burst and before an enable rise", "", nullptr,
                     trip_sources});
    cases.push_back({"trip_protect", "output overdrive and pre-gain range trips, timed at the pins", "", nullptr,
                     trip_sources});
    cases.push_back({"trip_bb_reset_sweep", "clk_bb reset 1 to 12 cycles before an enable rise (release)", "",
                     nullptr, trip_sources});
}

}  // namespace tb
