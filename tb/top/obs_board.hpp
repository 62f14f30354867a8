// Converter board observation path
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <vector>

#include "bench.hpp"
#include "pa/amplifier.hpp"
#include "pa/observation.hpp"
#include "receiver.hpp"
#include "txc/txc.hpp"

namespace tb {

// Every converter group drives the eight amplifier models, and the branch
// named by P[6:4] of its control word passes the observation path of that
// branch onto obs_data. While P[7] is set the link carries the training
// sample instead. The lanes run at two bits per obs_clk period, each bit
// launched a fixed delay after its obs_clk edge.
class ObsBoard {
public:
    ObsBoard(Bench& bench, Receiver& receiver);

    // Start driving obs_data with the amplifiers of the closed-loop study
    void attach(double input_rms, double target_gain);
    void attach(const std::vector<txc::AmplifierConfig>& amplifiers,
                const std::vector<txc::ObservationConfig>& observations);
    bool attached() const { return attached_; }

    // Called with every obs_clk edge
    void edge(int level);

    // Pre-gain that meets the engine target at the nominal amplifier gain,
    // the cold start of the closed-loop study
    txc::Complex cold_start(int branch, uint32_t target_gain_field) const;

    int branch() const { return branch_; }
    bool training() const { return training_; }
    uint64_t samples_sent() const { return samples_sent_; }
    uint64_t underruns() const { return underruns_; }
    uint64_t nonzero_sent() const { return nonzero_sent_; }

    // Every converter group with the word it queues for obs_data and the
    // branch observed
    std::function<void(const Receiver::Group&, uint32_t, int)> on_word;

private:
    void group(const Receiver::Group& group);

    Bench& bench_;
    bool attached_ = false;
    std::vector<std::unique_ptr<txc::Amplifier>> amplifiers_;
    std::vector<std::unique_ptr<txc::ObservationPath>> paths_;
    std::deque<uint32_t> queue_;
    int branch_ = 0;
    bool training_ = false;
    int slot_ = 0;
    uint32_t word_ = 0;
    uint64_t samples_sent_ = 0;
    uint64_t nonzero_sent_ = 0;
    uint64_t underruns_ = 0;
    bool primed_ = false;
};

}  // namespace tb
