// Directed top-level tests
#include "tests.hpp"

#include <chrono>
#include <cmath>
#include <cstdio>
#include <set>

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
    tally.check(((crossing >> 4) & 0xF) >= 3 && ((crossing >> 8) & 0xF) <= 7,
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
            {"netlist_smoke", "unit gain through the synthesized netlist", "", set_unity, netlist_smoke},
            {"full_length", "20 ms of continuous random traffic (release)", "", set_full, full_length},
        };
        add_trip_cases(list);
        add_capture_cases(list);
        return list;
    }();
    return cases;
}

}  // namespace tb
