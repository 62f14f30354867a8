// Top-level test fixture
#include "fixture.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>

#include "Vtop.h"

namespace tb {

const char* domain_name(Domain domain)
{
    static const char* names[] = {"clk_bb", "clk_conv", "clk_obs", "clk_lms", "clk_hk"};
    return names[domain];
}

uint16_t domain_identity_address(Domain domain)
{
    static const uint16_t addresses[] = {reg::kBbIdentity, reg::kConvIdentity, reg::kObsIdentity,
                                         reg::kLmsIdentity, reg::kHkIdentity};
    return addresses[domain];
}

uint32_t domain_identity(Domain domain)
{
    static const uint32_t values[] = {0x62620001, 0x63760001, 0x6F620002, 0x6C6D0002, 0x686B0001};
    return values[domain];
}

Fixture::Fixture(int argc, char** argv, const Settings& chosen)
    : settings(chosen),
      bench(argc, argv),
      obs(bench,
          [this](int level) {
              bench.pins().obs_clk = level;
              obs_board.edge(level);
          },
          kObsClockPs),
      osc(bench, [this](int level) { bench.pins().osc_25m = level; }, kOscPs, chosen.osc_ppm),
      baseband(bench),
      receiver(bench),
      board(bench, baseband, receiver),
      host(bench, osc),
      guard(bench, receiver, host),
      bias(bench, chosen.bias_format, chosen.bias_sequence),
      obs_board(bench, receiver),
      traffic(chosen.seed, chosen.traffic)
{
    guard.on_blocked = [this](uint64_t cause, uint64_t time) { bias.killed(cause, time); };
    guard.on_released = [this](uint64_t issue) { bias.armed(issue); };
    guard.on_rise = [this](uint64_t time, uint8_t) { bias.rose(time); };
    receiver.set_enable_advance(uint64_t(kOutputDelayTaps * plusarg_int("delay_tap_ps", 25)));

    // Skew the data lanes over 800 ps and make one lane a whole bit late
    for (int lane = 0; lane < txc::kDataLanes; ++lane)
        baseband.set_skew(lane, ((lane % 5) - 2) * 200);
    if (settings.late_lane >= 0)
        baseband.set_skew(settings.late_lane, int(std::lround(kBitPs)) + 100);
    baseband.set_wander(settings.wander_ps, settings.wander_period_ps);
}

// The specification's limit from a trip source to the pins
constexpr uint64_t kKillLimit = 2 * kUs;

void Fixture::expect_trip(uint64_t from, uint64_t to, bool exact)
{
    board.expect_trip(from, to);
    guard.expect_kill(from, std::max(to, from + kKillLimit), exact, "trip");
}

// The converter crossing still sends the words written before a clk_bb
// reset up to its next group boundary, so the enables may move for 8
// clk_conv cycles after the reset and must be low from then on
constexpr uint64_t kBbResetDrain = uint64_t(8 * kCyclePs);

void Fixture::expect_reset(uint64_t from, uint64_t to, bool exact)
{
    board.expect_reset(from, to);
    uint64_t low = exact ? from + kBbResetDrain : from;
    guard.expect_kill(low, std::max(to, from + kKillLimit), exact, "clk_bb reset");
    guard.lead_cleared();
    if (exact)
        bench.at(std::max(low, bench.now()), [this, from] {
            tally.check(bench.pins().pa_en == 0, "[enables_low_after_bb_reset] pa_en is 0x%02x %.1f ns after a "
                        "clk_bb reset", bench.pins().pa_en, (bench.now() - from) / 1000.0);
        });
}

SpiHost::Result Fixture::access(bool read, uint16_t address, uint32_t data)
{
    SpiHost::Result result = read ? host.read(address) : host.write(address, data);
    tally.check(!result.stray_miso, "host_miso high outside its fields in the frame for 0x%04x", address);
    return result;
}

uint32_t Fixture::read(uint16_t address, const char* what, uint8_t status)
{
    SpiHost::Result result = access(true, address);
    if (plusarg_flag("trace_reads"))
        tally.note("read 0x%04x: 0x%08x status 0x%02x (%s)", address, result.data, result.status, what);
    tally.check(result.status == status, "%s: read 0x%04x gave status 0x%02x, expected 0x%02x", what, address,
                result.status, status);
    if (result.status != kDone)
        tally.check(result.data == 0, "%s: read 0x%04x returned data 0x%08x with status 0x%02x", what, address,
                    result.data, result.status);
    return result.data;
}

void Fixture::write(uint16_t address, uint32_t data, const char* what, uint8_t status)
{
    SpiHost::Result result = access(false, address, data);
    tally.check(result.status == status, "%s: write 0x%08x to 0x%04x gave status 0x%02x, expected 0x%02x", what,
                data, address, result.status, status);
}

void Fixture::expect_read(uint16_t address, uint32_t value, const char* what, uint32_t mask)
{
    uint32_t data = read(address, what);
    tally.check((data & mask) == (value & mask), "%s: 0x%04x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what,
                address, data, value, mask);
}

void Fixture::power_up()
{
    tally.note("%s: power-up, seed %lu, lead %d, hold %d", name.c_str(), (unsigned long)settings.seed,
               settings.lead, settings.hold);
    obs.start(1 * kNs);
    osc.start(3 * kNs);
    baseband.start(settings.baseband_start);
    bench.run_until(4 * kUs);

    expect_read(reg::kHkIdentity, 0x686B0001, "hk identity");
    write(reg::kCoolDown, 0, "cool-down off");
    set_lead_hold(settings.lead, settings.hold);
    load_params();
    set_up_bias();
}

void Fixture::set_up_bias()
{
    // A short settle time keeps every arm to about 19 us
    write(reg::kBiasSettle, uint32_t(settings.bias_sequence.settle / kUs), "bias settle time");
    for (int b = 0; b < txc::kBranches; ++b)
        write(uint16_t(reg::kBiasOn + b), uint32_t(settings.bias_sequence.on_code[size_t(b)]), "bias on code");
}

// The oscillator may run 100 ppm slow over the bias sequence
void Fixture::expect_arm(uint64_t issue)
{
    uint64_t delay = arm_delay();
    board.expect_arm(issue + delay, issue + delay + delay / 10000 + kHkReach);
}

uint64_t Fixture::arm_delay() const
{
    return (kArmCycles + kSettleCyclesPerUs * (settings.bias_sequence.settle / kUs)) * 40 * kNs;
}

bool Fixture::wait_armed(const char* why)
{
    bool armed = false;
    for (int attempt = 0; attempt < 10 && !armed; ++attempt) {
        armed = read(reg::kArm, "arm status") & 1;
        if (!armed)
            bench.run_for(2 * kUs);
    }
    tally.check(armed, "ARM bit 0 not set after the arm (%s)", why);
    return armed;
}

void Fixture::set_lead_hold(int lead, int hold)
{
    write(reg::kLead, uint32_t(lead), "lead");
    board.host_write(Scoreboard::kLead, 0, 0, uint32_t(lead), host.last().status, host.last().issue + kBbReach);
    write(reg::kHold, uint32_t(hold), "hold");
    board.host_write(Scoreboard::kHold, 0, 0, uint32_t(hold), host.last().status, host.last().issue + kBbReach);
}

void Fixture::wait_bb_edge() { wait_rise(bench.probe("txcomp_top.clk_bb")); }

void Fixture::wait_rise(Probe& clock)
{
    uint64_t last = clock.get();
    bench.wait_for(
        [&] {
            uint64_t level = clock.get();
            bool rise = level && !last;
            last = level;
            return rise;
        },
        1 * kUs);
}

// Write through the branch units' own parameter port, which is what the bb
// register file does after a host write. This takes a few cycles where the
// host port would take 10 us a word.
void Fixture::backdoor_write(int branch, int word, uint32_t value)
{
    wait_bb_edge();
    bench.probe("txcomp_top.param_address").put(uint64_t(word));
    bench.probe("txcomp_top.param_data").put(value);
    bench.probe("txcomp_top.param_write").put(1u << branch);
    board.host_write(Scoreboard::kParamWord, branch, word, value, kDone, bench.now());
    for (int n = 0; n < 4; ++n)
        wait_bb_edge();
}

void Fixture::backdoor_commit(int branch)
{
    wait_bb_edge();
    bench.probe("txcomp_top.param_commit").put(1u << branch);
    board.host_write(Scoreboard::kCommit, branch, 0, 1, kDone, bench.now());
    for (int n = 0; n < 4; ++n)
        wait_bb_edge();
}

// Fill the writable bank B of every branch, which becomes active at the
// first symbol start
void Fixture::load_params()
{
    // A unit gain through the host port, where no internal signal is visible
    if (settings.unity_params || !bench.internals()) {
        for (int b = 0; b < txc::kBranches; ++b) {
            uint16_t word = uint16_t(reg::kParam + 0x80 * b + txc::ParamBanks::kAddrWi);
            write(word, 1u << 16, "w[0] of the writable bank");
            board.host_write(Scoreboard::kParamWord, b, txc::ParamBanks::kAddrWi, 1u << 16, host.last().status,
                             host.last().issue + kBbReach);
            write(uint16_t(reg::kBank + b), 1, "commit");
            board.host_write(Scoreboard::kCommit, b, 0, 1, host.last().status, host.last().issue + kBbReach);
        }
        tally.note("unit gain written to bank B of every branch through the host port and committed");
        return;
    }
    for (int b = 0; b < txc::kBranches; ++b) {
        uint32_t words[txc::ParamBanks::kWords];
        txc::ParamBanks::params_to_words(txc::default_params(b), words);
        for (int w = 0; w < txc::ParamBanks::kWords; ++w)
            if (words[w] != 0)
                backdoor_write(b, w, words[w]);
        backdoor_commit(b);
    }
    tally.note("parameters written to bank B of every branch and committed");
}

void Fixture::arm(const char* why)
{
    for (int attempt = 0; attempt < 20; ++attempt) {
        if (read(reg::kLive, "live trip sources") == 0)
            break;
        bench.run_for(5 * kUs);
    }
    write(reg::kCause, cause::kAll, "clear trip causes");

    host.start(false, reg::kArm, 1);
    uint64_t issue = host.planned().issue;
    expect_arm(issue);
    bench.wait_for([this] { return !host.busy(); }, 100 * kUs);
    tally.check(host.last().status == kDone, "arm (%s) gave status 0x%02x", why, host.last().status);

    bench.run_until(std::max(bench.now(), issue + arm_delay() + kHkReach));
    if (wait_armed(why))
        tally.note("armed (%s), %.1f us after the issue", why, (bench.now() - issue) / 1e6);
}

// Empty symbols until the crossing runs, then the traffic generator. An
// empty symbol straight after training carries the training word and is not
// passed on, which is harmless here.
void Fixture::start_traffic()
{
    baseband.clear_queue();
    use_traffic_ = false;
    idle_left_ = 0;
    baseband.set_source([this] {
        if (idle_left_ == 0 && use_traffic_) {
            // Start the generator afresh, so its traffic begins with a symbol
            if (!in_traffic_)
                traffic = txc::TrafficGen(settings.seed + uint64_t(++restarts_), settings.traffic);
            in_traffic_ = true;
            txc::Group group = traffic.next();
            if (shape_traffic)
                shape_traffic(group);
            return group;
        }
        in_traffic_ = false;
        txc::Group group;
        if (idle_left_ == 0) {
            idle_left_ = 32;
            group.payload = txc::kStartFlag;
        }
        --idle_left_;
        return group;
    });
}

bool Fixture::wait_running(uint64_t timeout, bool then_traffic)
{
    uint64_t deadline = bench.now() + timeout;
    // The converter link loses its framing once when the crossing starts
    size_t window = board.disturb(bench.now(), deadline, true);
    bool running = false;
    while (!running && bench.now() < deadline) {
        running = (read(reg::kCrossing, "crossing status") >> 16) & 1;
        if (!running)
            bench.run_for(5 * kUs);
    }
    tally.check(running, "crossing not running within %lu us", (unsigned long)(timeout / kUs));

    board.end_disturbance(window, bench.now() + 2 * kUs);
    board.settled(bench.now() + 2 * kUs);
    uint32_t align = read(reg::kAlignStatus, "alignment status");
    tally.check((align & 3) == 1, "alignment status 0x%08x, expected done without failure", align);
    tally.note("crossing running, marker edge found at step %u", (align >> 8) & 0x7F);
    if (then_traffic)
        use_traffic_ = true;
    return running;
}

void Fixture::run_groups(uint64_t groups)
{
    uint64_t end = bench.now() + uint64_t(groups * kGroupPs);
    while (bench.now() < end) {
        bench.run_until(std::min(end, bench.now() + 100 * kUs));
        tally.note("running, %lu converter groups compared, %zu references, %ld checks passed, %ld failed",
                   (unsigned long)board.compared(), board.candidates(), tally.passed(), tally.failed());
        if (plusarg_flag("debug_board"))
            board.debug_state();
    }
}

bool Fixture::wait_burst(uint64_t timeout)
{
    bool burst = bench.wait_for([this] { return bench.pins().pa_en != 0; }, timeout);
    tally.check(burst, "no PA enable came up within %lu us", (unsigned long)(timeout / kUs));
    return burst;
}

// Training, then traffic that starts on a symbol boundary
void Fixture::relink(int training)
{
    // A baseband restart realigns clk_conv and restarts the crossing, so
    // the converter link may lose its framing until the crossing runs
    board.disturbed_from(bench.now(), true);
    start_traffic();
    baseband.train(training);
}

void Fixture::retrain(int groups)
{
    host.start(false, reg::kLinkControl, 1);
    uint64_t dropped = host.planned().end + 100 * kNs;

    // The request can drop the link as late as the end of its frame, so the
    // training covers the frame and then runs for the whole count
    int before = int((dropped - bench.now()) / uint64_t(kGroupPs)) + 1;
    baseband.clear_queue();
    baseband.train(before + groups);
    board.link_down(host.planned().issue, dropped);
    expect_trip(host.planned().issue, host.planned().end + 2 * kUs);
    bench.wait_for([this] { return !host.busy(); }, 100 * kUs);
    tally.check(host.last().status == kDone, "retrain request gave status 0x%02x", host.last().status);
}

std::string Fixture::domain_stage(Domain domain) const
{
    static const char* names[] = {"reset_bb", "reset_conv", "reset_obs", "reset_lms", "reset_hk"};
    return std::string("txcomp_top.clock_tree.") + names[domain] + ".stage";
}

void Fixture::hold_reset(Domain domain, bool on)
{
    if (on)
        domain_bits_ |= 1u << domain;
    else
        domain_bits_ &= ~(1u << domain);
    write(reg::kDomainReset, domain_bits_, on ? "hold a domain in reset" : "release a domain reset");
}

// Set the domain's reset synchronizer, which asserts the reset at once and
// releases it on the domain's own clock
void Fixture::pulse_reset(Domain domain, uint64_t from, uint64_t to)
{
    Probe& stage = bench.probe(domain_stage(domain));
    for (uint64_t t = from; t <= to; t += 2 * kNs)
        bench.at(t, [&stage] { stage.put(3); });
}

int Fixture::finish()
{
    guard.finish();
    bias.finish();
    board.report();
    std::printf("%s: %.3f us simulated, %lu evaluations\n", name.c_str(), bench.now() / 1e6,
                (unsigned long)bench.evaluations());
    tally.print_failures();
    std::printf("%ld passed, %ld failed\n", tally.passed(), tally.failed());
    return tally.failed() == 0 ? 0 : 1;
}

}  // namespace tb
