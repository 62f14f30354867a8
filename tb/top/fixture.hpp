// Top-level test fixture
#pragma once

#include <cstdint>
#include <functional>
#include <string>

#include "bench.hpp"
#include "bias.hpp"
#include "guard.hpp"
#include "host.hpp"
#include "obs_board.hpp"
#include "receiver.hpp"
#include "reference.hpp"
#include "stimulus.hpp"
#include "txc/txc.hpp"

namespace tb {

// Register addresses
namespace reg {
constexpr uint16_t kHkIdentity = kHk | 0x000;
constexpr uint16_t kCause = kHk | 0x010;
constexpr uint16_t kLive = kHk | 0x011;
constexpr uint16_t kArm = kHk | 0x012;
constexpr uint16_t kHostTrip = kHk | 0x013;
constexpr uint16_t kCoolDown = kHk | 0x014;
constexpr uint16_t kCoolDownLeft = kHk | 0x015;
constexpr uint16_t kDomainReset = kHk | 0x016;
constexpr uint16_t kBiasEnable = kHk | 0x030;
constexpr uint16_t kBiasSettle = kHk | 0x031;
constexpr uint16_t kBiasStatus = kHk | 0x033;
constexpr uint16_t kBiasOn = kHk | 0x040;
constexpr uint16_t kBiasOff = kHk | 0x048;
constexpr uint16_t kBbIdentity = kBb | 0x000;
constexpr uint16_t kLinkStatus = kBb | 0x001;
constexpr uint16_t kLinkControl = kBb | 0x002;
constexpr uint16_t kBadWords = kBb | 0x003;
constexpr uint16_t kFramingLosses = kBb | 0x004;
constexpr uint16_t kLaneTap = kBb | 0x010;
constexpr uint16_t kLaneOffset = kBb | 0x030;
constexpr uint16_t kLead = kBb | 0x080;
constexpr uint16_t kHold = kBb | 0x081;
constexpr uint16_t kSeqStatus = kBb | 0x082;
constexpr uint16_t kParam = kBb | 0x100;
constexpr uint16_t kBank = kBb | 0x500;
constexpr uint16_t kConvIdentity = kConv | 0x000;
constexpr uint16_t kAlignStatus = kConv | 0x001;
constexpr uint16_t kPhaseOffset = kConv | 0x002;
constexpr uint16_t kCrossing = kConv | 0x003;
constexpr uint16_t kConvControl = kConv | 0x004;
constexpr uint16_t kRealign = kConv | 0x005;
constexpr uint16_t kConvCounts = kConv | 0x006;
constexpr uint16_t kObsIdentity = kObs | 0x000;
constexpr uint16_t kObsStatus = kObs | 0x001;
constexpr uint16_t kObsControl = kObs | 0x002;
constexpr uint16_t kHalfBit = kObs | 0x004;
constexpr uint16_t kLmsIdentity = kLms | 0x000;
constexpr uint16_t kSweeps = kLms | 0x006;
constexpr uint16_t kEngineStatus = kLms | 0x00E;
constexpr uint16_t kFits = kLms | 0x010;
constexpr uint16_t kFitStatus = kLms | 0x100;
constexpr uint16_t kCapIdentity = kCap | 0x000;
constexpr uint16_t kCaptureControl = kCap | 0x001;
constexpr uint16_t kCaptureStatus = kCap | 0x002;
constexpr uint16_t kCaptureCounts = kCap | 0x003;
constexpr uint16_t kCaptureEnds = kCap | 0x004;
constexpr uint16_t kCaptureBranches = kCap | 0x008;
constexpr uint16_t kCaptureWake = kCap | 0x009;
constexpr uint16_t kCapturePreDelay = kCap | 0x00A;
constexpr uint16_t kCaptureSettle = kCap | 0x00B;
constexpr uint16_t kCaptureTimeout = kCap | 0x00C;
constexpr uint16_t kCaptureOffsets = kCap | 0x00D;
constexpr uint16_t kCaptureOffset = kCap | 0x010;
constexpr uint16_t kProtIdentity = kProt | 0x000;
constexpr uint16_t kProtectStatus = kProt | 0x001;
constexpr uint16_t kOverdriveWindow = kProt | 0x010;
constexpr uint16_t kOverdriveThreshold = kProt | 0x011;
constexpr uint16_t kRangeW0 = kProt | 0x018;
constexpr uint16_t kRangeWk = kProt | 0x019;
}  // namespace reg

// Trip cause bits
namespace cause {
constexpr uint32_t kFraming = 1u << 0;
constexpr uint32_t kBbFrequency = 1u << 1;
constexpr uint32_t kObsStopped = 1u << 2;
constexpr uint32_t kObsFrequency = 1u << 3;
constexpr uint32_t kBbLock = 1u << 4;
constexpr uint32_t kObsLock = 1u << 5;
constexpr uint32_t kCrossing = 1u << 6;
constexpr uint32_t kBbReset = 1u << 7;
constexpr uint32_t kConvReset = 1u << 8;
constexpr uint32_t kHost = 1u << 9;
constexpr uint32_t kHkReset = 1u << 10;
constexpr uint32_t kOverdrive = 1u << 11;
constexpr uint32_t kRange = 1u << 12;
// The clear takes the 13-bit layout, and a slice with 11 bits ignores the rest
constexpr uint32_t kAll = 0x1FFF;
}  // namespace cause

// An hk access takes at most 15 clk_hk cycles from issue to result, and what
// it does then passes a synchronizer into clk_bb
constexpr uint64_t kHkReach = 16 * 40 * kNs + 100 * kNs;

// A bb access takes at most 9 clk_hk cycles from issue to result
constexpr uint64_t kBbReach = 9 * 40 * kNs;

// The converter data lanes and conv_clk leave through a delay of this many
// taps, and the enables do not
constexpr int kOutputDelayTaps = 36;

// An accepted arm sends the eight on codes and waits the bias settle time,
// 415 clk_hk cycles and 25 for every us of BIAS_SETTLE
constexpr uint64_t kArmCycles = 415;
constexpr uint64_t kSettleCyclesPerUs = 25;

enum Domain { kDomainBb = 0, kDomainConv = 1, kDomainObs = 2, kDomainLms = 3, kDomainHk = 4 };

struct Settings {
    uint64_t seed = 1;
    int lead = 64;
    int hold = 32;
    txc::TrafficGen::Config traffic;
    double wander_ps = 250;
    double wander_period_ps = 37e6;
    double osc_ppm = -60;
    int late_lane = 9;
    bool unity_params = false;    // w[0] = 1.0 only, written through the host port
    uint64_t baseband_start = 2 * kNs;    // first bb_clk edge, which sets the bb/obs phase
    BiasFormat bias_format;
    BiasSequence bias_sequence;
};

class Fixture {
public:
    Fixture(int argc, char** argv, const Settings& settings);

    Settings settings;
    Bench bench;
    ClockSource obs;
    ClockSource osc;
    Baseband baseband;
    Receiver receiver;
    Scoreboard board;
    SpiHost host;
    KillGuard guard;
    BiasDac bias;
    ObsBoard obs_board;
    txc::TrafficGen traffic;

    // Trips and clk_bb resets the test causes, for the scoreboard and the
    // guard. With exact set the event starts at from itself.
    void expect_trip(uint64_t from, uint64_t to, bool exact = false);
    void expect_reset(uint64_t from, uint64_t to, bool exact = false);

    // Register access with the status checked
    SpiHost::Result access(bool read, uint16_t address, uint32_t data = 0);
    uint32_t read(uint16_t address, const char* what, uint8_t status = kDone);
    void write(uint16_t address, uint32_t data, const char* what, uint8_t status = kDone);
    void expect_read(uint16_t address, uint32_t value, const char* what, uint32_t mask = 0xFFFFFFFF);

    // Bring-up
    void power_up();
    void load_params();
    void backdoor_write(int branch, int word, uint32_t value);
    void backdoor_commit(int branch);
    void arm(const char* why);
    // Bias codes and settle time, which a clk_hk reset returns to their reset values
    void set_up_bias();
    // From the issue of an accepted arm to armed in clk_hk
    uint64_t arm_delay() const;
    // Window in which an arm issued then reaches the sequencer
    void expect_arm(uint64_t issue);
    // Wait until ARM bit 0 reads 1
    bool wait_armed(const char* why);
    void start_traffic();
    bool wait_running(uint64_t timeout = 200 * kUs, bool then_traffic = true);
    void use_traffic(bool on) { use_traffic_ = on; }
    // Start the traffic with a new symbol once the queue has run out
    void restart_traffic() { in_traffic_ = false; }
    // Change of each generated group before it is sent, such as its mask
    std::function<void(txc::Group&)> shape_traffic;
    void run_groups(uint64_t groups);
    void retrain(int groups);
    void relink(int training);
    bool wait_burst(uint64_t timeout = 50 * kUs);

    // Domain resets through the host bit or the reset synchronizer itself
    void hold_reset(Domain domain, bool on);
    void pulse_reset(Domain domain, uint64_t from, uint64_t to);
    void set_lead_hold(int lead, int hold);

    std::string name;
    int finish();

    // Wait for the next rising edge of a clock
    void wait_rise(Probe& clock);

private:
    void wait_bb_edge();
    std::string domain_stage(Domain domain) const;
    uint32_t domain_bits_ = 0;
    bool use_traffic_ = false;
    bool in_traffic_ = false;
    int restarts_ = 0;
    int idle_left_ = 0;
};

const char* domain_name(Domain domain);
uint16_t domain_identity_address(Domain domain);
uint32_t domain_identity(Domain domain);

}  // namespace tb
