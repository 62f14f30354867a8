// Directed top-level tests
#include "tests.hpp"

#include <chrono>
#include <cmath>
#include <cstdio>
#include <set>
#include <string>

#include "Vtop.h"

namespace tb {

namespace {

constexpr uint64_t kGroup = uint64_t(kGroupPs);

// Budget from a trip source to the sequencer, with the receiver and the
// synchronizers on the way
constexpr uint64_t kTripReach = 600 * kNs;

txc::Random noise(0x5EED);

std::vector<txc::Group> symbol(uint8_t mask, int groups)
{
    std::vector<txc::Group> result(static_cast<size_t>(groups));
    for (int g = 0; g < groups; ++g) {
        for (int b = 0; b < txc::kBranches; ++b)
            result[size_t(g)].s[b] = txc::Sample{int16_t(noise.range(-6000, 6000)), int16_t(noise.range(-6000, 6000))};
        result[size_t(g)].payload = uint16_t((g == 0 ? txc::kStartFlag : 0) | mask);
    }
    return result;
}

void append(std::vector<txc::Group>& to, const std::vector<txc::Group>& from)
{
    to.insert(to.end(), from.begin(), from.end());
}

// Wall time at which a group queued behind everything else leaves the pins
uint64_t queue_end(Fixture& top)
{
    return top.bench.now() + uint64_t((top.baseband.queued() + 1) * kGroupPs);
}

void bring_up(Fixture& top)
{
    top.power_up();
    top.arm("power-up");
    top.start_traffic();
    top.wait_running();
}

// Check that every enable is low and the data lanes idle within the
// specification's 2 us of an event
void check_kill(Fixture& top, uint64_t event, const char* what)
{
    top.bench.run_until(std::max(top.bench.now(), event + 3 * kUs));
    uint64_t enable = top.receiver.last_enable_high();
    uint64_t data = top.receiver.last_data_high();
    double enable_ns = enable > event ? (enable - event) / 1000.0 : 0.0;
    double data_ns = data > event ? (data - event) / 1000.0 : 0.0;
    tally.note("%s: enables low %.1f ns and data idle %.1f ns after it", what, enable_ns, data_ns);
    tally.check(enable_ns <= 2000.0, "%s: an enable stayed high for %.1f ns", what, enable_ns);
    tally.check(data_ns <= 2000.0, "%s: converter data went on for %.1f ns", what, data_ns);
    tally.check(top.bench.pins().pa_en == 0, "%s: pa_en is 0x%02x", what, top.bench.pins().pa_en);
}

// Two corrupted control words in a row, at least a few groups ahead
uint64_t framing_loss(Fixture& top)
{
    uint64_t index = top.baseband.sent() + top.baseband.queued() + 4;
    top.baseband.corrupt(index, 0x0800);
    top.baseband.corrupt(index + 1, 0x8000);
    uint64_t at = top.bench.now() + uint64_t((index + 2 - top.baseband.sent()) * kGroupPs);
    top.expect_trip(at - kGroup, at + kTripReach);
    return at;
}

void random_masks(Fixture& top)
{
    top.power_up();

    // Centre every lane in its bit with the delay taps
    int expected[txc::kLanes];
    for (int lane = 0; lane < txc::kLanes; ++lane) {
        double skew = top.baseband.skew(lane);
        double delay = std::fmod(std::fmod(-skew, kBitPs) + kBitPs, kBitPs);
        int tap = int(std::lround(delay / 25.0));
        expected[lane] = int(std::lround((skew + tap * 25.0) / kBitPs));
        uint16_t address = uint16_t(reg::kLaneTap + (lane == txc::kFrameLane ? 0x10 : lane));
        top.write(address, uint32_t(tap), "lane delay tap");
    }
    top.retrain(300);
    top.bench.run_for(4 * kUs);
    top.expect_read(reg::kLinkStatus, 1, "frame lock during training", 0x3);

    // Offsets of every lane after the lane lock
    top.bench.run_for(4 * kUs);
    for (int lane = 0; lane < txc::kLanes; ++lane) {
        uint16_t address = uint16_t(reg::kLaneOffset + (lane == txc::kFrameLane ? 0x10 : lane));
        uint32_t value = top.read(address, "lane offset");
        tally.check((value >> 16) & 1, "lane %d not locked after training", lane);
        tally.check(int8_t(value & 0xFF) == expected[lane], "lane %d offset %d bits, expected %d", lane,
                    int8_t(value & 0xFF), expected[lane]);
    }

    top.arm("power-up");
    top.start_traffic();
    top.wait_running();
    top.expect_read(reg::kLinkStatus, 0x1FFFF3, "link lock with every lane", 0x1FFFFF);
    top.run_groups(2500);

    // Status registers after clean traffic
    top.expect_read(reg::kBadWords, 0, "bad control words");
    top.expect_read(reg::kFramingLosses, 0, "framing losses");
    top.expect_read(reg::kSeqStatus, 1, "sequencer armed", 1);
    uint32_t crossing = top.read(reg::kCrossing, "crossing");
    tally.check((crossing & 0xF) == 7, "crossing fill %u, expected 7", crossing & 0xF);
    tally.check(((crossing >> 4) & 0xF) >= 5 && ((crossing >> 8) & 0xF) <= 9,
                "crossing fill went from %u to %u", (crossing >> 4) & 0xF, (crossing >> 8) & 0xF);
    tally.check(((crossing >> 16) & 3) == 1, "crossing not running or faulted (0x%08x)", crossing);
    top.expect_read(reg::kConvCounts, 1, "one alignment and no crossing fault");
    top.expect_read(reg::kLive, 0, "no live trip source");
    top.expect_read(reg::kCause, 0, "no trip cause");
    top.expect_read(reg::kArm, 3, "armed and arm allowed");
    // Requests in the converter control word. The observation select in
    // [2:0] belongs to the capture, so the written branch must not show.
    const uint32_t settings[][3] = {{0xD, 0, 1}, {0x1D, 1, 1}, {0x0, 0, 0}};
    for (const auto& control : settings) {
        top.host.start(false, reg::kConvControl, control[0]);
        top.board.set_converter_control(control[1], control[2], 0, top.host.planned().issue,
                                        top.host.planned().issue + 500 * kNs);
        top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
        tally.check(top.host.last().status == kDone, "converter control write gave 0x%02x", top.host.last().status);
        top.expect_read(reg::kConvControl, control[0] & 0x18, "converter control with the capture's select");
        top.run_groups(150);
    }

    uint32_t bb_count = top.read(kHk | 0x020, "bb clock count");
    uint32_t obs_count = top.read(kHk | 0x021, "obs clock count");
    tally.check(bb_count >= 188 && bb_count <= 196, "bb clock count %u", bb_count);
    tally.check(obs_count >= 564 && obs_count <= 588, "obs clock count %u", obs_count);
}

void gaps(Fixture& top)
{
    bring_up(top);
    top.run_groups(3000);
}

void lead_case(Fixture& top)
{
    bring_up(top);
    top.run_groups(2500);
}

void link_error(Fixture& top)
{
    bring_up(top);
    top.run_groups(300);

    // One bad word keeps the lock and the arm. It is placed inside a symbol
    // of its own, because a bad start word would also take the symbol start.
    top.baseband.clear_queue();
    top.baseband.send(symbol(0x3C, 64));
    top.restart_traffic();
    uint64_t index = top.baseband.sent() + 4;
    top.baseband.corrupt(index, 0x0080);
    top.run_groups(100);
    top.expect_read(reg::kBadWords, 1, "one bad control word counted");
    top.expect_read(reg::kFramingLosses, 0, "no framing loss after one bad word");
    top.expect_read(reg::kArm, 3, "still armed after one bad word");

    // Two in a row trip the protection
    top.wait_burst();
    uint64_t at = framing_loss(top);
    check_kill(top, at, "framing loss");
    top.expect_read(reg::kFramingLosses, 1, "framing loss counted");
    top.expect_read(reg::kLinkStatus, 0x8, "framing lost and no link", 0xA);
    uint32_t cause = top.read(reg::kCause, "trip cause");
    tally.check(cause & cause::kFraming, "framing loss not in the trip cause (0x%03x)", cause);

    // The baseband trains again and resumes with a new symbol
    top.relink(300);
    top.wait_running();
    top.expect_read(reg::kLinkStatus, 0x2, "link lock after training, framing lost cleared", 0xA);
    top.arm("after the framing loss");
    top.run_groups(800);

    // A retrain that the host asks for
    top.retrain(300);
    top.relink(300);
    top.wait_running();
    top.arm("after the retrain");
    top.run_groups(800);
    top.expect_read(reg::kFramingLosses, 1, "a retrain is not a framing loss");
}

// After training the baseband goes on with the symbol it was sending. The
// first word after the lock is taken on its fixed bits alone, so the link
// comes up and the symbol, whose start was not seen, leaves as zero.
void relock_mid_symbol(Fixture& top)
{
    bring_up(top);
    top.run_groups(300);
    top.retrain(300);
    top.bench.run_for(uint64_t(330 * kGroupPs));
    top.bench.run_for(2 * kUs);
    uint32_t link = top.read(reg::kLinkStatus, "link after resuming mid-symbol");
    tally.check((link & 0xA) == 0x2, "link status 0x%08x after the baseband resumed in mid-symbol", link);
    if ((link & 0xA) != 0x2)
        return;
    top.wait_running();
    top.arm("after the retrain");
    top.run_groups(800);
}

void framing_rearm(Fixture& top)
{
    bring_up(top);
    top.run_groups(200);
    top.wait_burst();
    uint64_t at = framing_loss(top);
    check_kill(top, at, "framing loss in a burst");

    // Relock on empty symbols, then re-arm in the middle of a woken symbol
    top.relink(300);
    top.wait_running(200 * kUs, false);
    top.write(reg::kCause, cause::kAll, "clear trip causes");

    SpiHost::Result plan = top.host.plan(false, top.bench.now() + 2 * kUs);
    uint64_t first = plan.issue + top.arm_delay() - 1600 * kNs - uint64_t((txc::kLookahead + 14) * kCyclePs);
    std::vector<txc::Group> groups;
    int pad = int((first - top.bench.now()) / kGroupPs);
    append(groups, symbol(0x00, std::max(pad, 32)));
    append(groups, symbol(0xFF, 64));
    append(groups, symbol(0xFF, 48));
    append(groups, symbol(0x00, 40));
    top.baseband.clear_queue();
    top.baseband.send(groups);
    top.host.start_no_earlier(plan.start);
    top.host.start(false, reg::kArm, 1);
    top.expect_arm(top.host.planned().issue);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    tally.check(top.host.last().status == kDone, "re-arm in mid-symbol gave status 0x%02x", top.host.last().status);

    top.bench.run_until(queue_end(top) + 3 * kUs);
    top.wait_armed("re-arm in mid-symbol");
    top.use_traffic(true);
    top.run_groups(500);
}

void rearm_refused(Fixture& top)
{
    bring_up(top);
    top.run_groups(200);
    top.write(reg::kCoolDown, 1, "cool-down of 1 ms");

    // Refused while a source is live
    top.host.start(false, reg::kDomainReset, 1 << kDomainBb);
    top.expect_reset(top.host.planned().issue, top.host.planned().end);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    tally.check(top.host.last().status == kDone, "clk_bb reset write gave 0x%02x", top.host.last().status);
    uint32_t live = top.read(reg::kLive, "live sources with clk_bb in reset");
    tally.check(live & cause::kBbReset, "clk_bb reset not live (0x%03x)", live);
    top.write(reg::kCause, cause::kAll, "clear causes");
    top.write(reg::kArm, 1, "arm with a live source", kRefused);
    uint32_t cause = top.read(reg::kCause, "causes after a refused arm");
    tally.check(cause & cause::kBbReset, "clk_bb reset cause dropped (0x%03x)", cause);
    top.expect_read(reg::kArm, 0x30, "disarmed, refused by a live source and a cause bit", 0x37);

    // Refused during the cool-down
    top.hold_reset(kDomainBb, false);
    top.relink(300);
    top.bench.run_for(12 * kUs);
    top.expect_read(reg::kLinkStatus, 0x3, "link lock after the clk_bb reset and training", 0xF);
    top.expect_read(reg::kCoolDownLeft, 1, "cool-down running");
    top.write(reg::kCause, cause::kAll, "clear causes");
    top.write(reg::kArm, 1, "arm during the cool-down", kRefused);
    // A cause can latch again while the crossing restarts, so only the cool-down is checked
    top.expect_read(reg::kArm, 0x40, "disarmed, refused by the cool-down", 0x47);
    top.write(reg::kCoolDown, 0, "cut the cool-down");
    top.expect_read(reg::kCoolDownLeft, 0, "cool-down ended");
    top.set_lead_hold(top.settings.lead, top.settings.hold);
    top.wait_running();
    top.arm("after the cool-down");
    top.run_groups(400);

    // A host trip and a re-arm
    top.wait_burst();
    top.host.start(false, reg::kHostTrip, 1);
    top.expect_trip(top.host.planned().issue, top.host.planned().issue + kHkReach);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    check_kill(top, top.host.last().issue, "host trip");
    cause = top.read(reg::kCause, "cause after a host trip");
    tally.check(cause & cause::kHost, "host trip cause missing (0x%03x)", cause);
    top.arm("after the host trip");
    top.run_groups(400);
}

// Every lane launched a fixed time after its bb_clk edge, with the first bit
// of each frame-lane nibble after a rising edge. The data lanes spread over
// 800 ps around the frame lane, lane 9 one bit late and lane 12 one bit
// early. Up to 1.017 ns the centred tap of the frame lane samples it on
// falling edges, which is the odd frame offset.
struct LinkPhase {
    const char* test;
    int launch_ps;
};

const LinkPhase link_phases[] = {
    {"link_phase_200", 200}, {"link_phase_600", 600}, {"link_phase_1017", 1017},
    {"link_phase_1400", 1400}, {"link_phase_1800", 1800},
};

// The link must lock on this many training groups, the least that the
// reference takes as a lock
constexpr int kLockTraining = 64;

// The edge clock of the models has no insertion delay, so a lane is sampled
// on the bb_clk edges and the centre of its eye is its launch plus half a bit
int centred_tap(double centre_after_edge, double tap_ps)
{
    double delay = std::fmod(std::fmod(-centre_after_edge, kBitPs) + kBitPs, kBitPs);
    return int(std::lround(delay / tap_ps));
}

// Write the centred taps if asked, then retrain on the least training
bool lock_at_centred_taps(Fixture& top, const char* name, const char* moment, const std::string& taps,
                          bool write_taps)
{
    double tap_ps = double(plusarg_int("delay_tap_ps", 25));
    for (int lane = 0; lane < txc::kLanes && write_taps; ++lane) {
        uint16_t address = uint16_t(reg::kLaneTap + (lane == txc::kFrameLane ? 0x10 : lane));
        top.write(address, uint32_t(centred_tap(top.baseband.skew(lane), tap_ps)), "centred lane tap");
    }
    top.board.disturbed_from(top.bench.now(), true);
    top.start_traffic();
    top.retrain(kLockTraining);
    top.bench.run_for(uint64_t(kLockTraining * kGroupPs) + 1 * kUs);

    uint32_t status = top.read(reg::kLinkStatus, "link status after training");
    bool locked = (status & 0xFFFFF) == 0xFFFF3;
    tally.check(locked,
                "[link_lock@%s] %s: LINK_STATUS 0x%08x after %d training groups at taps %s, expected frame, lane "
                "and link lock (0x000FFFF3)",
                moment, name, status, kLockTraining, taps.c_str());

    // Let the off codes of the trip leave before the case ends
    if (!locked)
        top.bench.run_for(30 * kUs);
    return locked;
}

void link_phase(Fixture& top)
{
    const LinkPhase* phase = nullptr;
    for (const LinkPhase& entry : link_phases)
        if (top.name == entry.test)
            phase = &entry;
    const char* name = phase->test;
    double tap_ps = double(plusarg_int("delay_tap_ps", 25));

    // Launch times and the centred taps
    double frame = phase->launch_ps + kBitPs / 2;
    top.baseband.set_skew(txc::kFrameLane, int(std::lround(frame)));
    for (int lane = 0; lane < txc::kDataLanes; ++lane) {
        double whole = lane == 9 ? kBitPs : lane == 12 ? -kBitPs : 0.0;
        top.baseband.set_skew(lane, int(std::lround(frame + ((lane % 5) - 2) * 200 + whole)));
    }
    std::string taps;
    int frame_tap = 0;
    for (int lane = 0; lane < txc::kLanes; ++lane) {
        int tap = centred_tap(top.baseband.skew(lane), tap_ps);
        taps += (lane ? " " : "") + std::to_string(tap);
        if (lane == txc::kFrameLane)
            frame_tap = tap;
    }
    tally.note("%s: bits launched %.3f ns after their bb_clk edge, frame lane at tap %d, lane taps %s", name,
               phase->launch_ps / 1000.0, frame_tap, taps.c_str());
    top.board.set_input_delay(frame_tap * tap_ps, kBitPs);

    top.power_up();
    if (!lock_at_centred_taps(top, name, "first_retrain", taps, true))
        return;
    top.wait_running();
    top.arm("first lock");
    top.run_groups(600);
    size_t before = top.board.epochs().size();

    // clk_bb reset, which also returns the taps, LEAD and HOLD to zero
    uint64_t from = top.bench.now();
    top.pulse_reset(kDomainBb, from, from + 200 * kNs);
    top.expect_reset(from, from + 2 * kUs);
    top.bench.run_for(1 * kUs);
    if (!lock_at_centred_taps(top, name, "after_bb_reset", taps, true))
        return;
    top.set_lead_hold(top.settings.lead, top.settings.hold);
    top.wait_running();
    top.arm("after the clk_bb reset");
    top.run_groups(600);
    size_t after_reset = top.board.epochs().size();

    // Host retrain with the taps as they are
    if (!lock_at_centred_taps(top, name, "after_retrain", taps, false))
        return;
    top.wait_running();
    top.arm("after the retrain");
    top.run_groups(600);

    // The same latency after every relock
    const auto& epochs = top.board.epochs();
    tally.check(before >= 1 && after_reset > before && epochs.size() > after_reset,
                "[latency_epochs] %s: %zu latency epochs, expected one before the clk_bb reset, one after it "
                "and one after the retrain", name, epochs.size());
    if (before < 1 || after_reset <= before || epochs.size() <= after_reset)
        return;
    double limit = kStepPs + 2 * top.baseband.wander_amplitude() + 10;
    double first = epochs[before - 1].nominal_low;
    const std::pair<size_t, const char*> moments[] = {{after_reset - 1, "after_bb_reset"},
                                                      {epochs.size() - 1, "after_retrain"}};
    for (const auto& moment : moments) {
        double latency = epochs[moment.first].nominal_low;
        tally.note("%s: latency %.3f ns %s, %.3f ns before the reset", name, latency / 1000.0, moment.second,
                   first / 1000.0);
        tally.check(std::fabs(latency - first) <= limit,
                    "[latency@%s] %s: latency %.3f ns, %.3f ns before the clk_bb reset (limit %.3f ns)",
                    moment.second, name, latency / 1000.0, first / 1000.0, limit / 1000.0);
    }
}

// Registers used for the access pattern of each slice. In the bb slice it
// is an unused word of the writable parameter bank, which keeps its content
// through a reset and has no effect on the traffic. The cap and prot slices
// share the clk_bb reset.
constexpr int kPatternBranch = 0;
constexpr int kPatternWord = 61;

struct DomainRegisters {
    uint16_t identity;
    uint32_t identity_value;
    uint16_t writable;
    uint32_t reset_value;
    bool kept;            // the register keeps its value through the reset
    uint32_t values[2];
};

DomainRegisters registers_of(Domain domain, uint16_t slice)
{
    switch (domain) {
    case kDomainBb:
        if (slice == kCap)
            return {reg::kCapIdentity, 0x63610001, reg::kCaptureSettle, 128, false, {100, 200}};
        if (slice == kProt)
            return {reg::kProtIdentity, 0x70720001, reg::kOverdriveWindow, 4096, false, {1000, 2000}};
        return {reg::kBbIdentity, domain_identity(domain),
                uint16_t(reg::kParam + 0x80 * kPatternBranch + kPatternWord), 0, true, {0x11, 0x22}};
    case kDomainConv:
        return {reg::kConvIdentity, domain_identity(domain), reg::kPhaseOffset, 24, false, {20, 28}};
    case kDomainObs:
        return {reg::kObsIdentity, domain_identity(domain), reg::kHalfBit, 54, false, {40, 60}};
    case kDomainLms:
        return {reg::kLmsIdentity, domain_identity(domain), reg::kSweeps, 32, false, {16, 24}};
    default:
        return {reg::kHkIdentity, domain_identity(domain), reg::kCoolDown, 200, false, {3, 5}};
    }
}

// A write of the pattern register, also applied to the reference banks
void pattern_write(Fixture& top, const DomainRegisters& regs, uint32_t value, uint8_t status)
{
    if (regs.kept && status == kDone)
        top.board.host_write(Scoreboard::kParamWord, kPatternBranch, kPatternWord, value, status,
                             top.host.last().issue + kBbReach);
}

// One access of the pattern, checked on its own: identity reads between a
// write of the pattern register and a refused write to the identity
void pattern_access(Fixture& top, const DomainRegisters& regs, int n, uint32_t& current)
{
    if (n % 2 == 0) {
        top.expect_read(regs.identity, regs.identity_value, "identity in the pattern");
    } else if (n % 4 == 1) {
        current = regs.values[0];
        top.write(regs.writable, current, "pattern write");
        pattern_write(top, regs, current, kDone);
    } else {
        top.write(regs.identity, 1, "write to a read-only identity", kRefused);
    }
}

// A reset that starts under one access and ends as the next one arrives
void reset_case(Fixture& top, Domain domain, int before, uint64_t release, uint16_t slice)
{
    DomainRegisters regs = registers_of(domain, slice);
    uint16_t identity = regs.identity;
    tally.note("%s reset after %d accesses to slice %d, released %lu ns after the next access is issued",
               domain_name(domain), before, regs.identity >> 12, (unsigned long)(release / kNs));
    uint32_t current = regs.reset_value;
    if (regs.kept)
        current = top.read(regs.writable, "pattern register before");
    for (int n = 0; n < before; ++n)
        pattern_access(top, regs, n, current);

    // The overlapped access writes the pattern register
    uint32_t written = regs.values[0] + 7;
    top.host.start(false, regs.writable, written);
    SpiHost::Result first = top.host.planned();
    SpiHost::Result second = top.host.plan(true, first.end);
    uint64_t from = first.issue + 60 * kNs;
    uint64_t to = domain == kDomainHk ? second.start - 40 * kNs : second.issue + release;
    top.pulse_reset(domain, from, to);
    tally.note("%s held in reset from %.3f to %.3f us", domain_name(domain), from / 1e6, to / 1e6);
    // A clk_hk reset is the power-on reset and takes clk_bb with it
    if (domain == kDomainBb || domain == kDomainHk)
        top.expect_reset(from, from + 100 * kNs, true);
    // A converter group that started before the reset can be cut by it
    if (domain == kDomainConv || domain == kDomainHk) {
        top.expect_trip(from, from + kTripReach, true);
        top.board.disturbed_from(from - kGroup, true);
    }
    if (domain == kDomainHk)
        top.bias.power_on_reset(from, to + 2 * kUs);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    uint8_t overlapped = top.host.last().status;
    if (domain != kDomainHk)
        tally.check(overlapped == kDone || overlapped == kTimeout,
                    "access overlapping the %s reset gave 0x%02x", domain_name(domain), overlapped);
    tally.note("access overlapping the reset: status 0x%02x", overlapped);
    pattern_write(top, regs, written, overlapped);
    if (regs.kept && overlapped == kDone)
        current = written;
    uint32_t settled = regs.kept ? current : regs.reset_value;

    // The access in the first cycles after the reset ends
    SpiHost::Result after = top.access(true, regs.writable);
    tally.note("access as the reset ends: status 0x%02x, data 0x%08x", after.status, after.data);
    tally.check(after.status == kDone || after.status == kTimeout, "access after the %s reset gave 0x%02x",
                domain_name(domain), after.status);
    if (after.status == kDone)
        tally.check(after.data == settled,
                    "register 0x%04x reads 0x%08x after the %s reset, expected 0x%08x (access created or lost)",
                    regs.writable, after.data, domain_name(domain), settled);

    // The slice works normally and nothing late arrives
    top.bench.run_for(5 * kUs);
    top.expect_read(regs.writable, settled, "no late or lost write");
    top.write(regs.writable, regs.values[1], "write after the reset");
    pattern_write(top, regs, regs.values[1], kDone);
    top.expect_read(regs.writable, regs.values[1], "read back after the reset");
    if (!regs.kept)
        top.write(regs.writable, regs.reset_value, "restore");
    top.expect_read(identity, regs.identity_value, "identity after the reset");
}

// Bring the datapath back after a reset of its domains
void recover(Fixture& top, Domain domain)
{
    // A clk_hk reset is the image's power-on reset and resets every domain
    if (domain == kDomainHk) {
        top.write(reg::kCoolDown, 0, "cool-down off after the hk reset");
        top.set_up_bias();
    }
    if (domain == kDomainBb || domain == kDomainHk) {
        top.relink(300);
        top.set_lead_hold(top.settings.lead, top.settings.hold);
    }
    if (domain == kDomainBb || domain == kDomainConv || domain == kDomainHk) {
        top.wait_running();
        top.arm("after a domain reset");
    }
    top.run_groups(300);
}

void reset_domain(Fixture& top, Domain domain, uint16_t first, uint16_t second)
{
    bring_up(top);
    top.run_groups(200);
    reset_case(top, domain, 3, 140 * kNs, first);
    recover(top, domain);
    reset_case(top, domain, 4, 220 * kNs, second);
    recover(top, domain);
}

void reset_domain(Fixture& top, Domain domain) { reset_domain(top, domain, 0, 0); }

void reset_bb(Fixture& top) { reset_domain(top, kDomainBb); }
void reset_bb_slices(Fixture& top) { reset_domain(top, kDomainBb, kProt, kCap); }
void reset_conv(Fixture& top) { reset_domain(top, kDomainConv); }
void reset_obs(Fixture& top) { reset_domain(top, kDomainObs); }
void reset_lms(Fixture& top) { reset_domain(top, kDomainLms); }
void reset_hk(Fixture& top) { reset_domain(top, kDomainHk); }

// clk_obs and clk_lms in reset together, ending in both orders
void reset_obs_lms(Fixture& top)
{
    bring_up(top);
    top.run_groups(200);
    for (int order = 0; order < 2; ++order) {
        for (int n = 0; n < 3 + order; ++n)
            top.expect_read(n % 2 ? reg::kObsIdentity : reg::kLmsIdentity,
                            n % 2 ? domain_identity(kDomainObs) : domain_identity(kDomainLms), "pattern read");
        top.host.start(true, reg::kObsIdentity, 0);
        SpiHost::Result first = top.host.planned();
        SpiHost::Result second = top.host.plan(true, first.end);
        uint64_t from = first.issue + 60 * kNs;
        top.pulse_reset(kDomainObs, from, second.issue + (order ? 260 : 120) * kNs);
        top.pulse_reset(kDomainLms, from + 20 * kNs, second.issue + (order ? 120 : 260) * kNs);
        top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
        uint8_t overlapped = top.host.last().status;
        tally.check(overlapped == kDone || overlapped == kTimeout, "obs read overlapping the reset gave 0x%02x",
                    overlapped);
        if (overlapped == kDone)
            tally.check(top.host.last().data == domain_identity(kDomainObs), "obs identity 0x%08x",
                        top.host.last().data);
        SpiHost::Result after = top.access(true, reg::kLmsIdentity);
        tally.note("obs and lms reset, order %d: overlapped 0x%02x, next 0x%02x", order, overlapped, after.status);
        tally.check(after.status == kDone || after.status == kTimeout, "lms read after the reset gave 0x%02x",
                    after.status);
        if (after.status == kDone)
            tally.check(after.data == domain_identity(kDomainLms), "lms identity 0x%08x", after.data);
        top.bench.run_for(2 * kUs);
        top.expect_read(reg::kObsIdentity, domain_identity(kDomainObs), "obs identity after the reset");
        top.expect_read(reg::kLmsIdentity, domain_identity(kDomainLms), "lms identity after the reset");
        top.run_groups(200);
    }
}

// Writes issued at every clk_hk cycle across the end of a reset of their
// slice. The obs slice is reset by a stop of obs_clk, which takes the lock of
// its PLL, and the times count from the restart of the clock. Every other
// slice is held in reset for 1.5 us by its reset synchronizer. An hk reset
// also resets the port, so its frames start across the end of the reset.
struct WriteSweep {
    const char* test;
    const char* register_name;
    Domain domain;
    uint16_t address;
    uint32_t reset_value;
    uint32_t first_value;
    uint32_t values;
    int64_t from_ns;
    int64_t to_ns;
};

const WriteSweep write_sweeps[] = {
    {"write_reset_obs", "HALF_BIT", kDomainObs, reg::kHalfBit, 54, 60, 60, 1000, 2500},
    {"write_reset_bb", "HOLD", kDomainBb, reg::kHold, 0, 100, 100, -1300, 200},
    {"write_reset_conv", "PHASE_OFFSET", kDomainConv, reg::kPhaseOffset, 24, 25, 12, -1300, 200},
    {"write_reset_lms", "SWEEPS", kDomainLms, reg::kSweeps, 32, 40, 100, -1300, 200},
    {"write_reset_hk", "COOL_DOWN", kDomainHk, reg::kCoolDown, 200, 300, 100, 7200, 8200},
};

constexpr uint64_t kHkCycle = 40 * kNs;
constexpr uint64_t kResetHold = 1500 * kNs;
constexpr uint64_t kObsStop = 200 * kNs;

// Frame select time whose write is issued at the first clk_hk edge at or after a moment
uint64_t select_for_issue(Fixture& top, uint64_t issue)
{
    uint64_t lead = top.host.plan(false, top.bench.now()).issue - top.bench.now();
    uint64_t select = issue > lead + 2 * kHkCycle ? issue - lead - 2 * kHkCycle : 0;
    while (top.host.plan(false, select).issue < issue)
        select += 5 * kNs;
    return select;
}

void write_reset(Fixture& top)
{
    const WriteSweep* sweep = nullptr;
    for (const WriteSweep& entry : write_sweeps)
        if (top.name == entry.test)
            sweep = &entry;
    const char* name = sweep->test;
    const char* moment = sweep->domain == kDomainObs ? "the obs_clk restart" : "the reset end";
    int64_t from_ns = plusarg_int("sweep_from_ns", sweep->from_ns);
    int64_t to_ns = plusarg_int("sweep_to_ns", sweep->to_ns);
    top.power_up();
    top.start_traffic();
    top.wait_running(200 * kUs, false);

    // Every reset here restarts the converter crossing or the link
    size_t quiet = top.board.disturb(top.bench.now(), UINT64_MAX, true);

    long timeouts = 0, done = 0, lost = 0;
    int64_t last_timeout = INT64_MIN, first_done = INT64_MAX;
    int trial = 0;
    for (int64_t offset = from_ns; offset <= to_ns; offset += int64_t(kHkCycle / kNs), ++trial) {
        uint32_t value = sweep->first_value + uint32_t(trial) % sweep->values;

        // Place the reset so that both the reset and the frame start after now
        int64_t lead = int64_t(top.host.plan(false, top.bench.now()).issue - top.bench.now());
        int64_t margin = std::max(lead - offset * int64_t(kNs), int64_t(kResetHold));
        uint64_t release = top.bench.now() + uint64_t(margin) + 2 * kHkCycle;
        uint64_t select = select_for_issue(top, uint64_t(int64_t(release) + offset * int64_t(kNs)));
        if (sweep->domain == kDomainObs) {
            top.bench.at(release - kObsStop, [&top] { top.obs.stop(); });
            top.bench.at(release, [&top, release] { top.obs.resume(release); });
        } else {
            top.pulse_reset(sweep->domain, release - kResetHold, release);
            if (sweep->domain == kDomainHk)
                top.bias.power_on_reset(release - kResetHold, release + 2 * kUs);
        }

        // Write, then read back once the slice is up
        top.host.start_no_earlier(select);
        top.host.start(false, sweep->address, value);
        uint64_t issue = top.host.planned().issue;
        top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
        uint8_t status = top.host.last().status;
        double after_us = (double(issue) - double(release)) / 1e6;
        SpiHost::Result back;
        for (int attempt = 0; attempt < 10; ++attempt) {
            back = top.access(true, sweep->address);
            if (back.status != kTimeout)
                break;
            top.bench.run_for(2 * kUs);
        }
        tally.note("%s: %s = %u issued %.3f us after %s: status 0x%02x, reads %u", name, sweep->register_name, value,
                   after_us, moment, status, back.data);
        tally.check(back.status == kDone, "[read_back] %s: read of %s after the reset gave 0x%02x", name,
                    sweep->register_name, back.status);

        // Done means written, and any other answer means never written
        if (status == kDone) {
            ++done;
            first_done = std::min(first_done, offset);
            tally.check(back.data == value,
                        "[done_write_lost] %s: %s = %u issued %.3f us after %s was answered 0x80 but reads %u", name,
                        sweep->register_name, value, after_us, moment, back.data);
        } else {
            if (status == kTimeout)
                ++timeouts;
            else
                ++lost;
            last_timeout = std::max(last_timeout, offset);
            tally.check(back.data == sweep->reset_value,
                        "[refused_write_took_effect] %s: %s = %u issued %.3f us after %s was answered 0x%02x but "
                        "took effect (reads %u, reset value %u)",
                        name, sweep->register_name, value, after_us, moment, status, back.data, sweep->reset_value);
            if (sweep->domain != kDomainHk)
                tally.check(status == kTimeout, "[timeout_answer] %s: write issued %.3f us after %s was "
                            "answered 0x%02x", name, after_us, moment, status);
        }
    }

    // The sweep must cross the change of answer
    tally.note("%s: %d writes, %ld answered 0x80, %ld answered 0x81, %ld lost with their frame", name, trial, done,
               timeouts, lost);
    tally.check(done > 0 && timeouts + lost > 0,
                "[sweep_window] %s: the sweep from %.3f to %.3f us after %s does not cross the change of answer", name,
                from_ns / 1e3, to_ns / 1e3, moment);
    if (done > 0 && timeouts + lost > 0)
        tally.note("%s: last refused write at %.3f us, first done write at %.3f us after %s", name,
                   last_timeout / 1e3, first_done / 1e3, moment);

    // Bring the link and the crossing back and leave the register at its reset value
    top.relink(300);
    top.wait_running(300 * kUs, false);
    top.board.end_disturbance(quiet, top.bench.now() + 2 * kUs);
    top.write(sweep->address, sweep->reset_value, "restore");
    top.run_groups(100);
}

// Accesses overtaken by a reset of their slice's domain. Each reset is
// placed on the slice clock, counted from its first edge after the master
// changes the request toggle, because the slice commits a fixed number of
// cycles after that edge. A sweep from the issue would drift against the
// commit as the clk_hk phase moves between frames, and skip cycles.
constexpr uint64_t kToggleDelay = 240 * kNs;
constexpr uint64_t kOvertakeHold = 100 * kNs;
constexpr int kTrialsPerCycle = 4;

Probe& slice_clock(Fixture& top, Domain domain)
{
    static const char* names[] = {"txcomp_top.clk_bb", "txcomp_top.clk_conv", "txcomp_top.clk_obs",
                                  "txcomp_top.clk_lms"};
    return top.bench.probe(names[domain]);
}

double slice_period_ps(Domain domain)
{
    static const double periods[] = {kCyclePs, kCyclePs, 2 * kObsClockPs, 2 * kCyclePs};
    return periods[domain];
}

// Cycles swept from the edge after the reference edge, which +sweep_cycles can replace
int sweep_cycles(int chosen) { return int(plusarg_int("sweep_cycles", chosen)); }

// Offset of trial n from the reference edge, in the middle of its quarter
// of a cycle. The sweep starts a cycle after the reference edge, two cycles
// before the commit.
uint64_t trial_offset(Domain domain, int n)
{
    return uint64_t(std::llround((n + 0.5 + kTrialsPerCycle) * slice_period_ps(domain) / kTrialsPerCycle));
}

// Start an access and reset the domain at an offset from the reference edge.
// Returns the answer and the reset time after the issue.
SpiHost::Result overtaken_access(Fixture& top, Domain domain, bool read, uint16_t address, uint32_t data,
                                 uint64_t offset, double& after_ns)
{
    top.host.start(read, address, data);
    uint64_t issue = top.host.planned().issue;

    // Take the sixth clk_hk edge after the issue, on which the master changes the toggle
    top.bench.run_until(top.osc.next_rise(issue + kToggleDelay - 20 * kNs) + 1);
    Probe& clock = slice_clock(top, domain);
    tally.check(clock.found(), "[slice_clock] %s is not visible in this build", domain_name(domain));
    top.wait_rise(clock);
    uint64_t reset = top.bench.now() + offset;
    after_ns = double(reset - issue) / 1000.0;
    top.pulse_reset(domain, reset, reset + kOvertakeHold);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    tally.check(!top.host.last().stray_miso, "host_miso high outside its fields in the frame for 0x%04x", address);
    return top.host.last();
}

// A write with bb_clk stopped a set time after its issue instead, started
// again once the frame ends
SpiHost::Result stopped_access(Fixture& top, uint16_t address, uint32_t data, uint64_t delay)
{
    top.host.start(false, address, data);
    top.bench.at(top.host.planned().issue + delay, [&top] { top.baseband.stop(); });
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    tally.check(!top.host.last().stray_miso, "host_miso high outside its fields in the frame for 0x%04x", address);
    top.relink(200);
    top.use_traffic(true);
    top.baseband.start(top.bench.now() + 10 * kNs);
    return top.host.last();
}

// Read once the slice is up again
SpiHost::Result read_when_up(Fixture& top, uint16_t address)
{
    SpiHost::Result back;
    for (int attempt = 0; attempt < 10; ++attempt) {
        back = top.access(true, address);
        if (back.status != kTimeout)
            break;
        top.bench.run_for(2 * kUs);
    }
    return back;
}

// Answers of one sweep
struct Answers {
    long done = 0;
    long timeouts = 0;
    long refused = 0;
    long other = 0;

    void count(uint8_t status)
    {
        if (status == kDone)
            ++done;
        else if (status == kTimeout)
            ++timeouts;
        else if (status == kRefused)
            ++refused;
        else
            ++other;
    }
};

// Check that the sweep crosses the commit
void check_crossed(const char* name, const char* sweep, const Answers& answers, long committed, const char* answer)
{
    tally.note("%s: %s sweep, %ld answered 0x80, %ld 0x81, %ld 0x82, %ld other", name, sweep, answers.done,
               answers.timeouts, answers.refused, answers.other);
    tally.check(committed > 0 && answers.timeouts > 0,
                "[sweep_window@%s] %s: the %s sweep gave %ld answers of 0x81 and %ld of %s, so it does not cross "
                "the commit", sweep, name, sweep, answers.timeouts, committed, answer);
}

// PARAM word 60 (0x2BC) and the BANK commit of branch 3
constexpr int kOvertakeBranch = 3;
constexpr int kOvertakeWord = 60;
constexpr uint32_t kOvertakeFirst = 0x06DF1;

// Training after each clk_bb reset, which brings the link up again, so that
// a committed bank swaps in at the next symbol start
constexpr int kRelockTraining = 64;

// From two cycles before the commit to a cycle after the answer, which the
// bb slice takes six cycles after the commit. The bb_clk stops count from
// the issue.
constexpr int kOvertakeCycles = 9;
const uint64_t kClockStops[] = {160 * kNs, 235 * kNs, 242 * kNs, 249 * kNs, 256 * kNs, 263 * kNs, 320 * kNs};

// A PARAM write answered 0x80 reads its value after the reset, one answered
// 0x81 leaves the old word, and 0x82 is wrong while the bank is writable
void check_param(const char* moment, const char* cause, uint32_t value, uint32_t old, const SpiHost::Result& result,
                 const SpiHost::Result& back, double after_ns)
{
    tally.note("param_reset_bb: PARAM 0x%03x = 0x%05x, %s %.1f ns after the issue: status 0x%02x, reads 0x%05x",
               reg::kParam + 0x80 * kOvertakeBranch + kOvertakeWord - kBb, value, cause, after_ns, result.status,
               back.data);
    tally.check(back.status == kDone, "[read_back@%s] param_reset_bb: read of PARAM after the %s gave 0x%02x",
                moment, cause, back.status);
    if (result.status == kDone)
        tally.check(back.data == value,
                    "[done_write_lost@%s] param_reset_bb: PARAM write of 0x%05x with a %s %.1f ns after the issue "
                    "was answered 0x80 but reads 0x%05x", moment, value, cause, after_ns, back.data);
    else if (result.status == kTimeout)
        tally.check(back.data == old,
                    "[timeout_write_took_effect@%s] param_reset_bb: PARAM write of 0x%05x with a %s %.1f ns after "
                    "the issue was answered 0x81 but reads 0x%05x, not the old word 0x%05x", moment, value, cause,
                    after_ns, back.data, old);
    else
        tally.fail("[param_answer@%s] param_reset_bb: PARAM write of 0x%05x with a %s %.1f ns after the issue was "
                   "answered 0x%02x with the bank writable, and reads 0x%05x (old word 0x%05x)", moment, value, cause,
                   after_ns, result.status, back.data, old);
}

// A commit answered 0x80 swaps the bank in at the next symbol start once the
// link is up, and one answered 0x81 leaves it as it was. Returns BANK as read
// afterwards, or a ready bank, which would refuse the next commit.
uint32_t check_commit(Fixture& top, const char* moment, const char* cause, uint32_t before,
                      const SpiHost::Result& result, double after_ns)
{
    uint16_t bank = uint16_t(reg::kBank + kOvertakeBranch);
    top.bench.run_for(2 * kUs);
    SpiHost::Result back = read_when_up(top, bank);
    for (int attempt = 0; attempt < 4 && back.status == kDone && (back.data & 2); ++attempt) {
        top.bench.run_for(5 * kUs);
        back = read_when_up(top, bank);
    }
    tally.note("commit_reset_bb: BANK 0x%03x = 1 with bank %c active, %s %.1f ns after the issue: status 0x%02x, "
               "then reads 0x%x", bank - kBb, (before & 1) ? 'B' : 'A', cause, after_ns, result.status, back.data);
    tally.check(back.status == kDone, "[read_back@%s] commit_reset_bb: read of BANK after the %s gave 0x%02x",
                moment, cause, back.status);
    bool swapped = back.status == kDone && (back.data & 3) == ((before & 1) ^ 1);
    bool kept = back.status == kDone && (back.data & 3) == (before & 1);
    if (result.status == kDone)
        tally.check(swapped,
                    "[done_commit_lost@%s] commit_reset_bb: commit with a %s %.1f ns after the issue was answered "
                    "0x80, but BANK reads 0x%x after the link is up, with 0x%x before", moment, cause, after_ns,
                    back.data, before);
    else if (result.status == kTimeout)
        tally.check(kept,
                    "[timeout_commit_took_effect@%s] commit_reset_bb: commit with a %s %.1f ns after the issue was "
                    "answered 0x81, but BANK reads 0x%x, with 0x%x before", moment, cause, after_ns, back.data,
                    before);
    else
        tally.fail("[commit_answer@%s] commit_reset_bb: commit with a %s %.1f ns after the issue was answered 0x%02x "
                   "with the bank writable, and BANK reads 0x%x (0x%x before)", moment, cause, after_ns,
                   result.status, back.data, before);
    return back.status == kDone ? back.data : 2;
}

// Bring the link up with bank B of the branch writable, as BANK 0 shows.
// Bank A takes the set of bank B first, so that a swap keeps the output.
// Every trial resets clk_bb, which restarts the link and the crossing, so
// the scoreboard is disturbed from then on.
size_t bank_b_writable(Fixture& top)
{
    top.power_up();
    top.start_traffic();
    top.wait_running(200 * kUs);
    top.run_groups(100);
    uint32_t words[txc::ParamBanks::kWords];
    txc::ParamBanks::params_to_words(txc::default_params(kOvertakeBranch), words);
    for (int w = 0; w < txc::ParamBanks::kWords; ++w)
        if (words[w] != 0)
            top.backdoor_write(kOvertakeBranch, w, words[w]);
    top.backdoor_commit(kOvertakeBranch);
    top.run_groups(150);
    top.expect_read(uint16_t(reg::kBank + kOvertakeBranch), 0, "bank A active and bank B writable");
    return top.board.disturb(top.bench.now(), UINT64_MAX, true);
}

// Bring the link and the crossing back
void relink_after_sweep(Fixture& top, size_t quiet)
{
    top.relink(300);
    top.wait_running(300 * kUs, false);
    top.board.end_disturbance(quiet, top.bench.now() + 2 * kUs);
    top.run_groups(100);
}

void param_reset_bb(Fixture& top)
{
    const char* name = "param_reset_bb";
    size_t quiet = bank_b_writable(top);
    uint16_t word = uint16_t(reg::kParam + 0x80 * kOvertakeBranch + kOvertakeWord);
    uint32_t old = top.read(word, "PARAM word before the sweep");
    int trial = 0;
    auto fresh = [&] {
        uint32_t value = (kOvertakeFirst + 0x1111u * uint32_t(trial++)) & 0x3FFFF;
        return value == old ? value ^ 0x20000 : value;
    };

    // Sweep a clk_bb reset over the writes
    int trials = kTrialsPerCycle * sweep_cycles(kOvertakeCycles);
    Answers swept;
    for (int n = 0; n < trials; ++n) {
        uint32_t value = fresh();
        double after_ns = 0;
        SpiHost::Result result =
            overtaken_access(top, kDomainBb, false, word, value, trial_offset(kDomainBb, n), after_ns);
        top.relink(kRelockTraining);
        top.use_traffic(true);
        SpiHost::Result back = read_when_up(top, word);
        check_param("param_reset", "clk_bb reset", value, old, result, back, after_ns);
        swept.count(result.status);
        if (back.status == kDone)
            old = back.data;
    }
    check_crossed(name, "param_reset", swept, swept.done, "0x80");

    // Stop bb_clk at a few moments instead
    Answers stopped;
    for (uint64_t delay : kClockStops) {
        uint32_t value = fresh();
        SpiHost::Result result = stopped_access(top, word, value, delay);
        SpiHost::Result back = read_when_up(top, word);
        check_param("param_clock_stop", "bb_clk stop", value, old, result, back, delay / 1000.0);
        stopped.count(result.status);
        if (back.status == kDone)
            old = back.data;
    }
    check_crossed(name, "param_clock_stop", stopped, stopped.done, "0x80");
    relink_after_sweep(top, quiet);
}

void commit_reset_bb(Fixture& top)
{
    const char* name = "commit_reset_bb";
    size_t quiet = bank_b_writable(top);
    uint16_t bank = uint16_t(reg::kBank + kOvertakeBranch);
    uint32_t before = top.read(bank, "BANK before the sweep");

    // Sweep a clk_bb reset over the commits, as long as no bank stays ready
    int trials = kTrialsPerCycle * sweep_cycles(kOvertakeCycles);
    Answers swept;
    for (int n = 0; n < trials && !(before & 2); ++n) {
        double after_ns = 0;
        SpiHost::Result result =
            overtaken_access(top, kDomainBb, false, bank, 1, trial_offset(kDomainBb, n), after_ns);
        top.relink(kRelockTraining);
        top.use_traffic(true);
        before = check_commit(top, "commit_reset", "clk_bb reset", before, result, after_ns);
        swept.count(result.status);
    }
    check_crossed(name, "commit_reset", swept, swept.done, "0x80");

    // Stop bb_clk at a few moments instead
    Answers stopped;
    for (uint64_t delay : kClockStops) {
        if (before & 2)
            break;
        SpiHost::Result result = stopped_access(top, bank, 1, delay);
        before = check_commit(top, "commit_clock_stop", "bb_clk stop", before, result, delay / 1000.0);
        stopped.count(result.status);
    }
    check_crossed(name, "commit_clock_stop", stopped, stopped.done, "0x80");
    relink_after_sweep(top, quiet);
}

// Reads of a fixed identity and writes to it, with a reset of the slice's
// domain swept over the time from the slice's commit to its answer. The
// sweep runs from two cycles before the commit to a cycle after the answer,
// which the slice takes its ANSWER_DELAY after the commit.
struct AnswerSweep {
    const char* test;
    const char* slice;
    Domain domain;
    uint16_t identity;
    uint32_t value;
    int cycles;
};

const AnswerSweep answer_sweeps[] = {
    {"answer_reset_bb", "bb", kDomainBb, reg::kBbIdentity, 0x62620001, 9},
    {"answer_reset_prot", "prot", kDomainBb, reg::kProtIdentity, 0x70720001, 6},
    {"answer_reset_cap", "cap", kDomainBb, reg::kCapIdentity, 0x63610001, 6},
    {"answer_reset_obs", "obs", kDomainObs, reg::kObsIdentity, 0x6F620002, 4},
    {"answer_reset_conv", "conv", kDomainConv, reg::kConvIdentity, 0x63760001, 4},
    {"answer_reset_lms", "lms", kDomainLms, reg::kLmsIdentity, 0x6C6D0002, 4},
};

void answer_reset(Fixture& top)
{
    const AnswerSweep* sweep = nullptr;
    for (const AnswerSweep& entry : answer_sweeps)
        if (top.name == entry.test)
            sweep = &entry;
    const char* name = sweep->test;
    const char* domain = domain_name(sweep->domain);
    int trials = kTrialsPerCycle * sweep_cycles(sweep->cycles);
    top.power_up();
    top.start_traffic();
    top.wait_running(200 * kUs);
    top.run_groups(100);

    // A clk_bb or clk_conv reset restarts the crossing, and clk_bb the link too
    bool restarts = sweep->domain == kDomainBb || sweep->domain == kDomainConv;
    size_t quiet = restarts ? top.board.disturb(top.bench.now(), UINT64_MAX, true) : 0;

    // A read answered 0x80 returns the identity, and read data are zero otherwise
    Answers reads;
    for (int n = 0; n < trials; ++n) {
        double after_ns = 0;
        SpiHost::Result result = overtaken_access(top, sweep->domain, true, sweep->identity, 0,
                                                  trial_offset(sweep->domain, n), after_ns);
        tally.note("%s: read of the %s identity, %s reset %.1f ns after the issue: status 0x%02x, data 0x%08x", name,
                   sweep->slice, domain, after_ns, result.status, result.data);
        reads.count(result.status);
        if (result.status == kDone)
            tally.check(result.data == sweep->value,
                        "[done_read_data] %s: read of the %s identity with a %s reset %.1f ns after the issue was "
                        "answered 0x80 with 0x%08x, expected 0x%08x", name, sweep->slice, domain, after_ns,
                        result.data, sweep->value);
        else if (result.status == kTimeout)
            tally.check(result.data == 0,
                        "[timeout_read_data] %s: read of the %s identity with a %s reset %.1f ns after the issue was "
                        "answered 0x81 with data 0x%08x", name, sweep->slice, domain, after_ns, result.data);
        else
            tally.fail("[read_answer] %s: read of the %s identity with a %s reset %.1f ns after the issue was "
                       "answered 0x%02x", name, sweep->slice, domain, after_ns, result.status);
    }
    check_crossed(name, "read", reads, reads.done, "0x80");

    // The identity is read-only, so a write is refused or times out
    Answers writes;
    for (int n = 0; n < trials; ++n) {
        uint32_t value = 0x100u + uint32_t(n);
        double after_ns = 0;
        SpiHost::Result result = overtaken_access(top, sweep->domain, false, sweep->identity, value,
                                                  trial_offset(sweep->domain, n), after_ns);
        tally.note("%s: write of 0x%08x to the %s identity, %s reset %.1f ns after the issue: status 0x%02x", name,
                   value, sweep->slice, domain, after_ns, result.status);
        writes.count(result.status);
        tally.check(result.status == kRefused || result.status == kTimeout,
                    "[read_only_answer] %s: write of 0x%08x to the %s identity with a %s reset %.1f ns after the "
                    "issue was answered 0x%02x, expected 0x82 or 0x81", name, value, sweep->slice, domain, after_ns,
                    result.status);
    }
    check_crossed(name, "write", writes, writes.refused, "0x82");

    // The slice answers normally afterwards
    SpiHost::Result back = read_when_up(top, sweep->identity);
    tally.check(back.status == kDone && back.data == sweep->value,
                "[identity_after] %s: the %s identity reads 0x%08x with status 0x%02x after the sweep", name,
                sweep->slice, back.data, back.status);
    if (restarts) {
        if (sweep->domain == kDomainBb)
            top.relink(300);
        top.wait_running(300 * kUs, false);
        top.board.end_disturbance(quiet, top.bench.now() + 2 * kUs);
    }
    top.run_groups(100);
}

void conv_phase(Fixture& top)
{
    bring_up(top);
    top.run_groups(1500);
    uint32_t align = top.read(reg::kAlignStatus, "alignment status");
    tally.note("marker edge at step %u", (align >> 8) & 0x7F);
}

void clock_stop(Fixture& top)
{
    bring_up(top);
    top.run_groups(200);

    // Baseband clock stops in a burst
    top.wait_burst();
    uint64_t stop = top.bench.now();
    top.baseband.stop();
    top.expect_reset(stop, stop + 2 * kUs);
    top.board.disturbed_from(stop, false);
    check_kill(top, stop, "bb_clk stopped");
    uint32_t cause = top.read(reg::kCause, "cause after bb_clk stopped");
    tally.check(cause & (cause::kFraming | cause::kBbLock | cause::kBbReset),
                "no baseband trip cause (0x%03x)", cause);
    top.bench.run_for(5 * kUs);
    top.relink(400);
    top.baseband.start(top.bench.now() + 10 * kNs);
    top.bench.run_for(20 * kUs);
    top.set_lead_hold(top.settings.lead, top.settings.hold);
    top.wait_running();
    top.arm("after bb_clk returned");
    top.run_groups(500);

    // Observation clock stops in a burst, twice, and the PLL locks again
    for (int round = 0; round < 2; ++round) {
        top.wait_burst();
        stop = top.bench.now();
        top.obs.stop();
        top.expect_trip(stop, stop + 2 * kUs);
        top.board.disturbed_from(stop, true);
        check_kill(top, stop, "obs_clk stopped");
        cause = top.read(reg::kCause, "cause after obs_clk stopped");
        tally.check(cause & cause::kObsStopped, "obs clock stop not in the cause (0x%03x)", cause);
        top.bench.run_for(5 * kUs);
        top.obs.resume(top.bench.now() + 1 * kNs);
        top.wait_running(300 * kUs);
        top.arm("after obs_clk returned");
        top.run_groups(500);
    }
}

// PLL locks one after another, each on start edges drawn from +prim_seed.
// Every lock must give the same latency, and the gearing must start every
// lane in step, or the converter groups would not match the reference.
void pll_locks(Fixture& top)
{
    bring_up(top);
    top.run_groups(300);
    Probe& obs_edge = top.bench.probe("txcomp_top.clock_tree.pll_obs.start_index");
    std::set<uint64_t> edges{obs_edge.get()};
    const int rounds = 6;
    for (int round = 0; round < rounds; ++round) {
        top.wait_burst();
        uint64_t stop = top.bench.now();

        // Take the lock of the bb PLL or of the obs PLL with a gap of 16 periods
        if (round % 3 == 2) {
            top.baseband.stop();
            top.expect_reset(stop, stop + 2 * kUs);
            top.board.disturbed_from(stop, false);
            top.bench.run_until(stop + uint64_t(16 * kClockPs));
            top.relink(400);
            top.baseband.start(top.bench.now() + 1 * kNs);
            top.bench.run_for(5 * kUs);
            top.set_lead_hold(top.settings.lead, top.settings.hold);
            top.wait_running();
        } else {
            top.obs.stop();
            top.expect_trip(stop, stop + 2 * kUs);
            top.board.disturbed_from(stop, true);
            top.bench.run_until(stop + uint64_t(16 * kObsClockPs));
            top.obs.resume(top.bench.now() + 1 * kNs);
            top.wait_running(300 * kUs);
        }
        top.arm("after the PLL lock");
        top.run_groups(300);
        edges.insert(obs_edge.get());
        tally.note("PLL lock %d (%s): obs PLL on CLKI edge %lu, %zu latency epochs so far", round + 1,
                   round % 3 == 2 ? "bb" : "obs", (unsigned long)obs_edge.get(), top.board.epochs().size());
    }

    // Every lock must have been measured, and at its own start edge
    const auto& epochs = top.board.epochs();
    tally.check(epochs.size() >= size_t(rounds + 1), "%zu latency epochs for %d PLL locks", epochs.size(),
                rounds + 1);
    tally.check(edges.size() > 1, "the obs PLL locked on one start edge only over %d locks", rounds + 1);
    double limit = kStepPs + 2 * top.baseband.wander_amplitude() + 10;
    for (size_t e = 1; e < epochs.size(); ++e)
        tally.check(std::fabs(epochs[e].nominal_low - epochs[0].nominal_low) <= limit,
                    "latency epoch %zu at %.3f ns, the first at %.3f ns (limit %.3f ns)", e,
                    epochs[e].nominal_low / 1000.0, epochs[0].nominal_low / 1000.0, limit / 1000.0);
}

void no_clock(Fixture& top)
{
    bring_up(top);
    top.run_groups(200);

    // An access to clk_obs without its clock times out and others go ahead
    Probe& obs_level = top.bench.probe("txcomp_top.clk_obs");
    top.bench.wait_for([&] { return obs_level.get() == 0; }, 1 * kUs);
    top.bench.probe("txcomp_top.clock_tree.clk_obs__VforceVal").put(0);
    top.bench.probe("txcomp_top.clock_tree.clk_obs__VforceEn").put(1);
    top.write(reg::kObsIdentity, 1, "write to clk_obs without a clock", kTimeout);
    top.read(reg::kObsIdentity, "read of clk_obs behind a pending write", kTimeout);
    top.expect_read(reg::kLmsIdentity, domain_identity(kDomainLms), "clk_lms while clk_obs has no clock");
    top.bench.probe("txcomp_top.clock_tree.clk_obs__VforceEn").put(0);
    top.bench.run_for(2 * kUs);
    top.expect_read(reg::kObsIdentity, domain_identity(kDomainObs), "clk_obs after its clock returned");

    // A write to clk_conv without a clock is done when the clock returns
    top.host.start(false, reg::kHostTrip, 1);
    top.expect_trip(top.host.planned().issue, top.host.planned().issue + kHkReach);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    top.board.disturbed_from(top.bench.now(), true);
    Probe& conv_level = top.bench.probe("txcomp_top.clk_conv");
    top.bench.wait_for([&] { return conv_level.get() == 0; }, 1 * kUs);
    top.bench.probe("txcomp_top.clock_tree.clk_conv__VforceVal").put(0);
    top.bench.probe("txcomp_top.clock_tree.clk_conv__VforceEn").put(1);
    top.write(reg::kPhaseOffset, 30, "write to clk_conv without a clock", kTimeout);
    top.bench.probe("txcomp_top.clock_tree.clk_conv__VforceEn").put(0);
    top.bench.run_for(2 * kUs);
    top.expect_read(reg::kPhaseOffset, 30, "pending write done when the clock returned");
    top.write(reg::kPhaseOffset, 24, "restore the phase offset");
    top.write(reg::kRealign, 1, "realign after the stop");
    top.wait_running();
    top.arm("after clk_conv returned");
    top.run_groups(400);
}

void param_bank(Fixture& top)
{
    bring_up(top);
    top.run_groups(100);
    const int branch = 3;
    top.expect_read(uint16_t(reg::kBank + branch), 1, "bank B active after the first symbol");

    // A new set in the writable bank A, written and read back by the host
    txc::BranchParams params = txc::default_params(branch);
    for (int k = 0; k < txc::kWeights; ++k) {
        params.wi[k] = params.wi[k] * 3 / 2;
        params.wq[k] = -params.wq[k];
    }
    uint32_t words[txc::ParamBanks::kWords];
    txc::ParamBanks::params_to_words(params, words);
    uint16_t base = uint16_t(reg::kParam + 0x80 * branch);
    for (int w = 0; w < txc::ParamBanks::kWords; ++w) {
        if (words[w] == 0)
            continue;
        top.write(uint16_t(base + w), words[w], "parameter word");
        top.board.host_write(Scoreboard::kParamWord, branch, w, words[w], top.host.last().status,
                             top.host.last().issue + kBbReach);
    }
    for (int w : {0, 16, 32, 33, 40, 59})
        top.expect_read(uint16_t(base + w), words[w], "writable bank read back");
    uint32_t active[txc::ParamBanks::kWords];
    txc::ParamBanks::params_to_words(txc::default_params(branch), active);
    for (int w : {0, 40, 50})
        top.expect_read(uint16_t(base + 64 + w), active[w], "active bank read back");
    top.write(uint16_t(base + 64 + 40), 5, "write to the active bank", kRefused);

    // Commit inside one long symbol, so the swap waits for the next start
    std::vector<txc::Group> long_symbol = symbol(0x5A, 2500);
    top.baseband.clear_queue();
    top.baseband.send(long_symbol);
    top.use_traffic(false);
    top.bench.run_for(uint64_t(80 * kGroupPs));
    top.write(uint16_t(reg::kBank + branch), 1, "commit");
    top.board.host_write(Scoreboard::kCommit, branch, 0, 1, top.host.last().status, top.host.last().issue + kBbReach);
    top.expect_read(uint16_t(reg::kBank + branch), 3, "bank ready, B still active");
    top.write(uint16_t(base + 40), 1, "write to a ready bank", kRefused);
    top.board.host_write(Scoreboard::kParamWord, branch, 40, 1, top.host.last().status,
                         top.host.last().issue + kBbReach);
    top.write(uint16_t(reg::kBank + branch), 1, "commit of a ready bank", kRefused);
    top.board.host_write(Scoreboard::kCommit, branch, 0, 1, top.host.last().status, top.host.last().issue + kBbReach);
    top.bench.run_until(queue_end(top));
    top.use_traffic(true);
    top.run_groups(200);
    top.expect_read(uint16_t(reg::kBank + branch), 0, "bank A active after the swap");
    for (int w : {40, 50, 51})
        top.expect_read(uint16_t(base + 64 + w), words[w], "new active bank read back");

    // Addresses without a register
    top.read(kBb | 0x7FF, "no such bb register", kNoRegister);
    top.expect_read(reg::kCapIdentity, 0x63610001, "cap identity");
    top.expect_read(reg::kProtIdentity, 0x70720001, "prot identity");
    top.read(kCap | 0xFFF, "no such cap register", kNoRegister);
    top.read(kProt | 0xFFF, "no such prot register", kNoRegister);
    top.read(kObs | 0xFFF, "no such obs register", kNoRegister);
    top.read(kLms | 0xFFF, "no such lms register", kNoRegister);
    top.write(0x7123, 1, "slice 7", kNoRegister);
    top.read(0x7000, "slice 7", kNoRegister);
    top.read(kHk | 0x0FF, "no such hk register", kNoRegister);
    top.run_groups(300);
}

void netlist_smoke(Fixture& top)
{
    bring_up(top);
    top.run_groups(600);
    top.expect_read(reg::kBadWords, 0, "bad control words");
    top.expect_read(reg::kArm, 3, "armed and arm allowed");
}

void full_length(Fixture& top)
{
    bring_up(top);
    auto wall = std::chrono::steady_clock::now();
    uint64_t begin = top.bench.now();
    uint64_t length = uint64_t(plusarg_int("full_us", 20000)) * kUs;
    while (top.bench.now() - begin < length) {
        top.bench.run_for(std::min<uint64_t>(500 * kUs, length - (top.bench.now() - begin)));
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
        double traffic_us = (top.bench.now() - begin) / 1e6;
        std::printf("full-sim: %.1f us of traffic, %.3f us simulated, %.1f simulated us per wall second, "
                    "%lu groups compared, %ld failed\n",
                    traffic_us, top.bench.now() / 1e6, traffic_us / seconds, (unsigned long)top.board.compared(),
                    tally.failed());
        std::fflush(stdout);
    }
    tally.check(top.board.epochs().size() == 1, "%zu latency epochs in one continuous run",
                top.board.epochs().size());
}

// The gate-bias codes at each arm and trip, which fail while the DAC port is idle
void bias_sequence(Fixture& top)
{
    bring_up(top);
    top.run_groups(300);
    top.wait_burst();
    top.host.start(false, reg::kHostTrip, 1);
    top.expect_trip(top.host.planned().issue, top.host.planned().issue + kHkReach);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    check_kill(top, top.host.last().issue, "host trip");
    top.bench.run_for(top.settings.bias_sequence.off_within);
    top.arm("after the host trip");
    top.wait_burst();
    top.run_groups(300);
}

// A CONV_CONTROL write is done 9 clk_hk cycles after its issue at the
// latest. It is taken at the next group and leaves after the output stage
// of 5.5 clk_conv cycles, so four groups cover both.
constexpr uint64_t kConvControlReach = 9 * 40 * kNs + 4 * kGroup;

// Converter groups at the pins, kept for checks over a window of time
struct ConverterLog {
    struct Entry {
        uint64_t time;
        uint16_t control;
        bool training;
        bool cleared;
        uint16_t lane0;
        uint8_t enables;
    };
    std::vector<Entry> entries;

    explicit ConverterLog(Fixture& top)
    {
        top.receiver.on_group.push_back([this](const Receiver::Group& group) {
            uint8_t enables = uint8_t(group.en[0] | group.en[1] | group.en[2] | group.en[3]);
            bool training = group.control == txc::kTrainingWord && enables == 0;
            for (int b = 0; b < txc::kBranches && training; ++b) {
                uint16_t word = uint16_t(((txc::kTrainingWord >> (12 - 4 * (b / 2))) & 0xF) * 0x1111);
                training = uint16_t(group.group.s[b].i) == word && uint16_t(group.group.s[b].q) == word;
            }
            entries.push_back(Entry{group.time, group.control, training, group.data_zero && enables == 0,
                                    uint16_t(group.group.s[0].i), enables});
        });
    }
};

// Set CONV_CONTROL [4], hold it for 5 us after its frame and clear it. Every
// group in between must be a training group, and while tripped every group
// after it must be cleared.
void converter_training(Fixture& top, ConverterLog& log, const char* state, const char* moment, bool tripped)
{
    tally.note("conv_training: link training %s", state);
    log.entries.clear();
    top.host.start(false, reg::kConvControl, 0x10);
    uint64_t set = top.host.planned().issue;

    // The scoreboard follows the training only while armed. While tripped
    // the groups are left to the checks below, which report them once.
    size_t quiet = top.board.disturb(set, UINT64_MAX, true);
    if (!tripped)
        top.board.set_converter_control(true, false, 0, set, set + kConvControlReach);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    tally.check(top.host.last().status == kDone, "[conv_control@%s] conv_training (%s): CONV_CONTROL = 0x10 gave "
                "0x%02x", moment, state, top.host.last().status);

    top.host.start_no_earlier(top.host.last().end + 5 * kUs);
    top.host.start(false, reg::kConvControl, 0);
    uint64_t clear = top.host.planned().issue;
    top.board.end_disturbance(quiet, tripped ? clear + kConvControlReach : set);
    if (!tripped)
        top.board.set_converter_control(false, false, 0, clear, clear + kConvControlReach);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    tally.check(top.host.last().status == kDone, "[conv_control@%s] conv_training (%s): CONV_CONTROL = 0 gave "
                "0x%02x", moment, state, top.host.last().status);
    uint64_t after = clear + kConvControlReach + 20 * kUs;
    top.bench.run_until(after);

    // Training groups while the request is set
    long groups = 0, wrong = 0;
    const ConverterLog::Entry* first = nullptr;
    for (const ConverterLog::Entry& entry : log.entries) {
        if (entry.time < set + kConvControlReach || entry.time > clear)
            continue;
        ++groups;
        if (!entry.training && ++wrong == 1)
            first = &entry;
    }
    long expected = long((clear - set - kConvControlReach) / kGroup) - 1;
    tally.note("conv_training (%s): %ld groups with the request set, %ld of them not training groups", state,
               groups, wrong);
    tally.check(groups >= expected, "[training_groups@%s] conv_training (%s): %ld converter groups with "
                "CONV_CONTROL [4] set, expected %ld", moment, state, groups, expected);
    if (first)
        tally.fail("[training_word@%s] conv_training (%s): %ld of %ld groups with CONV_CONTROL [4] set are not the "
                   "training word on every lane with the enables low, first at %.3f us: control 0x%04x, lanes 0 to 3 "
                   "0x%04x in cycle 0, pa_en 0x%02x",
                   moment, state, wrong, groups, first->time / 1e6, first->control, first->lane0, first->enables);
    else
        tally.pass();

    // Cleared outputs once the request is withdrawn
    if (!tripped)
        return;
    groups = 0;
    wrong = 0;
    first = nullptr;
    for (const ConverterLog::Entry& entry : log.entries) {
        if (entry.time < clear + kConvControlReach || entry.time > after)
            continue;
        ++groups;
        if (!entry.cleared && ++wrong == 1)
            first = &entry;
    }
    tally.check(groups > 100, "[cleared_groups@%s] conv_training (%s): only %ld converter groups after the request",
                moment, state, groups);
    if (first)
        tally.fail("[cleared@%s] conv_training (%s): %ld of %ld groups after training carry data or an enable while "
                   "tripped, first at %.3f us: lanes 0 to 3 0x%04x in cycle 0, pa_en 0x%02x",
                   moment, state, wrong, groups, first->time / 1e6, first->lane0, first->enables);
    else
        tally.pass();
}

void conv_training(Fixture& top)
{
    ConverterLog log(top);
    top.power_up();
    top.start_traffic();
    top.wait_running();
    top.run_groups(200);
    converter_training(top, log, "tripped from power-up", "tripped_from_power_up", true);

    top.arm("power-up");
    top.wait_burst();
    top.run_groups(200);
    converter_training(top, log, "armed", "armed", false);
    top.run_groups(300);

    top.wait_burst();
    top.host.start(false, reg::kHostTrip, 1);
    top.expect_trip(top.host.planned().issue, top.host.planned().issue + kHkReach);
    top.bench.wait_for([&] { return !top.host.busy(); }, 100 * kUs);
    check_kill(top, top.host.last().issue, "host trip");
    converter_training(top, log, "tripped by the host", "tripped_by_the_host", true);
}

void set_gaps_short(Settings& s)
{
    s.traffic.one_symbol_gaps = true;
    s.hold = 100;
}
void set_gaps_long(Settings& s)
{
    s.traffic.one_symbol_gaps = true;
    s.hold = 300;
}
void set_lead_min(Settings& s)
{
    s.lead = 0;
    s.hold = 16;
}
void set_lead_max(Settings& s)
{
    s.lead = 123;
    s.hold = 16;
}
void set_max_lead(Settings& s) { s.lead = 123; }
void set_unity(Settings& s) { s.unity_params = true; }
void set_bias(Settings& s) { s.bias_sequence.enabled = true; }
void set_full(Settings& s)
{
    s.lead = 100;
    s.hold = 200;
}

}  // namespace

#define PHASE(p, d) \
    "+pll_phase_txcomp_top.clock_tree.pll_obs=" #p " +clkdiv_phase_txcomp_top.clock_tree.divide_conv=" #d

const std::vector<TestCase>& test_cases()
{
    static const std::vector<TestCase> cases = [] {
        std::vector<TestCase> list = {
            {"random_masks", "lane taps and offsets, random masks on every branch", "", nullptr, random_masks},
            {"gaps_short_hold", "one-symbol gaps with a hold shorter than the gap", "", set_gaps_short, gaps},
            {"gaps_long_hold", "one-symbol gaps with a hold longer than the gap", "", set_gaps_long, gaps},
            {"lead_min", "lead 0", "", set_lead_min, lead_case},
            {"lead_max", "lead 123", "", set_lead_max, lead_case},
            {"link_error", "one bad word, two bad words, relock mid-symbol, host retrain", "", nullptr, link_error},
            {"relock_mid_symbol", "training, then the baseband resumes in the middle of a symbol", "", nullptr,
             relock_mid_symbol},
            {"link_phase_200", "bits launched 0.2 ns after bb_clk, centred taps, lock, bb reset, retrain", "", nullptr,
             link_phase},
            {"link_phase_600", "bits launched 0.6 ns after bb_clk, centred taps, lock, bb reset, retrain", "", nullptr,
             link_phase},
            {"link_phase_1017", "bits launched 1.017 ns after bb_clk, centred taps, lock, bb reset, retrain", "",
             nullptr, link_phase},
            {"link_phase_1400", "bits launched 1.4 ns after bb_clk, centred taps, lock, bb reset, retrain", "", nullptr,
             link_phase},
            {"link_phase_1800", "bits launched 1.8 ns after bb_clk, centred taps, lock, bb reset, retrain", "", nullptr,
             link_phase},
            {"framing_rearm", "framing-loss trip in a burst and re-arm in mid-symbol", "", set_max_lead,
             framing_rearm},
            {"rearm_refused", "re-arm refused with a live source and in the cool-down, host trip", "", nullptr,
             rearm_refused},
            {"reset_bb", "clk_bb reset alone after odd and even accesses", "", nullptr, reset_bb},
            {"reset_bb_slices", "clk_bb reset under accesses to the prot and cap slices", "", nullptr,
             reset_bb_slices},
            {"reset_conv", "clk_conv reset alone after odd and even accesses", "", nullptr, reset_conv},
            {"reset_obs", "clk_obs reset alone after odd and even accesses", "", nullptr, reset_obs},
            {"reset_lms", "clk_lms reset alone after odd and even accesses", "", nullptr, reset_lms},
            {"reset_hk", "clk_hk reset alone after odd and even accesses", "", nullptr, reset_hk},
            {"reset_obs_lms", "clk_obs and clk_lms reset together", "", nullptr, reset_obs_lms},
            {"write_reset_obs", "HALF_BIT writes swept across an obs PLL relock, 0x81 never takes effect", "", nullptr,
             write_reset},
            {"write_reset_bb", "HOLD writes swept across a clk_bb reset end, 0x81 never takes effect", "", nullptr,
             write_reset},
            {"write_reset_conv", "PHASE_OFFSET writes swept across a clk_conv reset end", "", nullptr, write_reset},
            {"write_reset_lms", "SWEEPS writes swept across a clk_lms reset end", "", nullptr, write_reset},
            {"write_reset_hk", "COOL_DOWN frames started across a clk_hk reset end", "", nullptr, write_reset},
            {"param_reset_bb", "PARAM writes overtaken by a clk_bb reset or a bb_clk stop, 0x82 never", "", nullptr,
             param_reset_bb},
            {"commit_reset_bb", "BANK commits overtaken by a clk_bb reset or a bb_clk stop, 0x82 never", "", nullptr,
             commit_reset_bb},
            {"answer_reset_bb", "bb identity read and written under a clk_bb reset after the commit", "", nullptr,
             answer_reset},
            {"answer_reset_prot", "prot identity read and written under a clk_bb reset after the commit", "", nullptr,
             answer_reset},
            {"answer_reset_cap", "cap identity read and written under a clk_bb reset after the commit", "", nullptr,
             answer_reset},
            {"answer_reset_obs", "obs identity read and written under a clk_obs reset after the commit", "", nullptr,
             answer_reset},
            {"answer_reset_conv", "conv identity read and written under a clk_conv reset after the commit", "",
             nullptr, answer_reset},
            {"answer_reset_lms", "lms identity read and written under a clk_lms reset after the commit", "", nullptr,
             answer_reset},
            {"conv_phase_00", "converter clock start phase 0, divider edge 0", PHASE(0, 0), nullptr, conv_phase},
            {"conv_phase_01", "converter clock start phase 0, divider edge 1", PHASE(0, 1), nullptr, conv_phase},
            {"conv_phase_10", "converter clock start phase 1, divider edge 0", PHASE(1, 0), nullptr, conv_phase},
            {"conv_phase_11", "converter clock start phase 1, divider edge 1", PHASE(1, 1), nullptr, conv_phase},
            {"conv_phase_20", "converter clock start phase 2, divider edge 0", PHASE(2, 0), nullptr, conv_phase},
            {"conv_phase_21", "converter clock start phase 2, divider edge 1", PHASE(2, 1), nullptr, conv_phase},
            {"clock_stop", "bb_clk and obs_clk stopped in a burst, relock", "+prim_seed=11", nullptr, clock_stop},
            {"pll_locks", "six PLL locks on seeded start edges, same latency each time", "+prim_seed=23", nullptr,
             pll_locks},
            {"no_clock", "register accesses to domains without a clock", "", nullptr, no_clock},
            {"param_bank", "host parameter load, commit, refusals and swap", "", nullptr, param_bank},
            {"bias_sequence", "gate-bias on codes before the enables and off codes after a trip", "", set_bias,
             bias_sequence},
            {"conv_training", "converter link training tripped and armed, training word on every lane", "", nullptr,
             conv_training},
            {"netlist_smoke", "unit gain through the synthesized netlist", "", set_unity, netlist_smoke},
            {"full_length", "20 ms of continuous random traffic (release)", "", set_full, full_length},
        };
        add_trip_cases(list);
        add_capture_cases(list);
        add_start_cases(list);
        return list;
    }();
    return cases;
}

}  // namespace tb
