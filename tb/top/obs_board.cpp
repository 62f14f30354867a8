// Converter board observation path
#include "obs_board.hpp"

#include <cmath>

#include "Vtop.h"

namespace tb {

namespace {

constexpr uint32_t kTrainingSample = 0xF0A50F;
constexpr int kSlots = 12;

// Launch of each lane bit after its obs_clk edge
constexpr uint64_t kLaneDelay[2] = {700, 850};

// Observation paths of the closed-loop study
constexpr double kObservationGain = 0.072;
constexpr double kPi = 3.14159265358979323846;

}  // namespace

ObsBoard::ObsBoard(Bench& bench, Receiver& receiver) : bench_(bench)
{
    receiver.on_group.push_back([this](const Receiver::Group& group) { this->group(group); });
}

void ObsBoard::attach(double input_rms, double target_gain)
{
    double reference_input_power = 2.0 * input_rms * input_rms;
    for (int b = 0; b < txc::kBranches; ++b) {
        amplifiers_.emplace_back(new txc::Amplifier(txc::synthetic_amplifier(b, reference_input_power, target_gain)));
        txc::ObservationConfig observation;
        observation.delay = 18 + 2 * b;
        observation.fraction = 0.13 + 0.11 * b;
        observation.gain = std::polar(kObservationGain, (25.0 + 37.0 * b) * kPi / 180.0);
        observation.noise_rms = 3.0;
        observation.seed = 1000 + uint64_t(b);
        paths_.emplace_back(new txc::ObservationPath(observation));
    }
    attached_ = true;
}

void ObsBoard::attach(const std::vector<txc::AmplifierConfig>& amplifiers,
                      const std::vector<txc::ObservationConfig>& observations)
{
    for (int b = 0; b < txc::kBranches; ++b) {
        amplifiers_.emplace_back(new txc::Amplifier(amplifiers[size_t(b)]));
        paths_.emplace_back(new txc::ObservationPath(observations[size_t(b)]));
    }
    attached_ = true;
}

txc::Complex ObsBoard::cold_start(int branch, uint32_t target_gain_field) const
{
    const txc::AmplifierConfig& amplifier = amplifiers_[size_t(branch)]->config();
    txc::Complex target = (target_gain_field / 1048576.0) / paths_[size_t(branch)]->config().gain;
    txc::Complex nominal = std::polar(std::pow(10.0, amplifier.gain_db / 20.0), amplifier.phase_deg * kPi / 180.0);
    return target / nominal;
}

// Step every amplifier with its own sample and enable, and observe one
void ObsBoard::group(const Receiver::Group& group)
{
    if (!attached_ || !group.control_ok)
        return;
    uint16_t payload = txc::payload_of(group.control);
    training_ = (payload >> 7) & 1;
    branch_ = (payload >> 4) & 7;

    uint32_t word = 0;
    for (int b = 0; b < txc::kBranches; ++b) {
        bool enabled = (group.en[b / 2] >> b) & 1;
        const txc::Sample& y = group.group.s[b];
        txc::Complex z = amplifiers_[size_t(b)]->step(txc::Complex(y.i, y.q), enabled);
        txc::Sample observed = paths_[size_t(b)]->step(z);
        if (b == branch_)
            word = (uint32_t(uint16_t(observed.i)) & 0xFFF) << 12 | (uint32_t(uint16_t(observed.q)) & 0xFFF);
    }
    queue_.push_back(word);
    primed_ = true;
    if (on_word)
        on_word(group, word, branch_);
}

// Two bits a clock period, lane 1 with the odd bits, most significant first.
// A sample starts on a rising edge.
void ObsBoard::edge(int level)
{
    if (!attached_)
        return;
    if (slot_ == 0 && !level)
        return;

    // Take the next sample at its first slot
    if (slot_ == 0) {
        uint32_t next = 0;
        if (!queue_.empty()) {
            next = queue_.front();
            queue_.pop_front();
        } else if (primed_) {
            ++underruns_;
        }
        word_ = training_ ? kTrainingSample : next;
        ++samples_sent_;
        if (!training_ && word_ != 0)
            ++nonzero_sent_;
    }

    int lane1 = (word_ >> (23 - 2 * slot_)) & 1;
    int lane0 = (word_ >> (22 - 2 * slot_)) & 1;
    uint64_t now = bench_.now();
    bench_.at(now + kLaneDelay[0], [this, lane0] {
        Vtop& pins = bench_.pins();
        pins.obs_data = uint8_t((pins.obs_data & 2) | lane0);
    });
    bench_.at(now + kLaneDelay[1], [this, lane1] {
        Vtop& pins = bench_.pins();
        pins.obs_data = uint8_t((pins.obs_data & 1) | lane1 << 1);
    });
    slot_ = (slot_ + 1) % kSlots;
}

}  // namespace tb
