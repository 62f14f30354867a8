// Closed-loop study inputs and meters
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "lms/schedule.hpp"
#include "pa/amplifier.hpp"
#include "pa/observation.hpp"
#include "txc/branch.hpp"
#include "txc/traffic.hpp"
#include "txc/types.hpp"

namespace txc {

// Measured wakes and block length
constexpr int kStudyFirstWake = 200;
constexpr int kStudyLastWake = 400;
constexpr int kStudySettle = 31;  // 1 us in samples, rounded up
constexpr int kStudyBlock = 16;

// Case file settings
struct StudyCases {
    double rms = 6000.0;
    double target_gain = 0.85;
    double observation_gain = 0.072;
    double peak_to_average = 8.0;  // dB, after crest-factor reduction
    int lead = 64;
    int hold = 0;
    int min_symbol = 2192;
    int max_symbol = 2208;
    double wake_probability = 0.5;
    int select_latency = 2;  // samples from a select change to its acknowledge
    double drive[kBranches] = {1.0, 0.9, 1.1, 0.85, 1.05, 0.95, 1.1, 0.9};
    ScheduleConfig schedule;
    AmplifierConfig amplifier[kBranches];
    ObservationConfig observation[kBranches];
    BranchParams initial[kBranches];
};

// Reads closed_loop_traffic, _schedule, _amplifier and _params.txt of a
// folder. The traffic file goes first, because the amplifier lines use its
// rms and target gain.
bool read_study_cases(const std::string& dir, StudyCases& cases, std::string& error);

uint32_t target_gain_field(const StudyCases& cases);

// One branch of the study
struct BranchSetup {
    int branch;
    AmplifierConfig amplifier;
    ObservationConfig observation;
    Complex target;  // intended PA output over x
    BranchParams initial;
    double mean_u;
};

BranchSetup make_setup(int branch, const StudyCases& cases);

// Shaped, driven and peak-limited traffic, one group at a time
std::vector<double> shaping_filter();

class StudyTraffic {
public:
    StudyTraffic(uint64_t seed, const StudyCases& cases);
    Group next();

private:
    TrafficGen generator_;
    std::vector<double> filter_;
    double drive_[kBranches];
    double peak_;
    int half_;
    std::deque<Group> raw_;
    int64_t base_ = 0;
    int64_t index_ = 0;
};

// Samples and sequencer outputs at the lookahead output
struct LoopTraffic {
    std::vector<Sample> x[kBranches];
    std::vector<uint8_t> en, permit, start;
    size_t size() const { return en.size(); }
};

// Gain and phase against the target over blocks of 16 samples from 1 us
// after each wake
struct WakeMeter {
    int first_wake = kStudyFirstWake;
    int last_wake = kStudyLastWake;
    int wakes = 0;
    bool last_on = false;
    int64_t rise = 0;
    Complex sum_zx = 0.0;
    double sum_xx = 0.0;
    int count = 0;
    int64_t blocks = 0;
    double low_db = 1e9, high_db = -1e9, low_deg = 1e9, high_deg = -1e9;
    std::vector<float> wake_db, wake_deg;      // worst block of every wake
    std::vector<int64_t> wake_rise, wake_off;  // enable rise and the off time before it
    std::vector<int> wake_db_at, wake_deg_at;  // samples from the rise to the worst block
    int64_t fall = 0;

    // Gain error of every measured block by its time after the rise: 1 to
    // 2 us, 2 to 4 us and so on, the last bin open
    static constexpr int kBins = 10;
    double bin_sum[kBins] = {}, bin_worst[kBins] = {};
    int bin_count[kBins] = {};

    // True when sample n falls in a measured block of the measured wakes
    bool measured(int64_t n, bool on, bool permit) const;
    void step(int64_t n, bool on, bool permit, Complex x, Complex z, Complex target);
    double worst_db() const;
    double worst_deg() const;
};

// Static table, a fixed pre-gain through the same corrector
WakeMeter run_static(const LoopTraffic& traffic, const BranchSetup& setup, Complex constant, int first_wake,
                     int last_wake);

// Baseline: the nominal pre-gain moved to the middle of its own error range
struct StaticBaseline {
    Complex constant;
    WakeMeter meter;
};

StaticBaseline static_baseline(const LoopTraffic& traffic, const BranchSetup& setup, int first_wake, int last_wake);

}  // namespace txc
