// Model captures for the engine testbenches
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "lms/capture.hpp"
#include "lms/engine.hpp"
#include "pa/amplifier.hpp"
#include "pa/observation.hpp"
#include "txc/branch.hpp"

namespace bench {

struct SourceConfig {
    int branch = 0;
    uint64_t seed = 1;
    txc::BranchParams params;
    txc::AmplifierConfig amplifier;
    txc::ObservationConfig observation;
    txc::CaptureSetup setup;
    int active_bank = 0;
    uint8_t commits = 0;
    int burst = 1500;  // samples on, then off for half as long
    bool dirty_copy = false;  // set the bank bits that carry no field
};

// Thermal poles and a flat start near the target gain
txc::BranchParams thermal_params(int branch);
txc::ObservationConfig nominal_observation(int delay, double fraction);
uint32_t nominal_target_gain();

// A source that passes every check of the engine at the reset settings
SourceConfig good_source(int branch, uint64_t seed);

// A later capture through the same observation path, with the window moved
// by shift whole samples
SourceConfig same_path(const SourceConfig& earlier, uint64_t seed, int shift = 0);

// Runs the branch model, a synthetic amplifier and the observation path until
// the capture is full
txc::Capture make_capture(const SourceConfig& source);

// Buffer words as the capture memory hands them to the engine
struct BufferImage {
    std::vector<uint64_t> reference;
    std::vector<uint32_t> observation;
    std::vector<uint64_t> meta;
};
BufferImage buffer_image(const txc::Capture& capture);

// Accumulator word of the front: 0..54 A[j][k] with j <= k row by row,
// 55..64 b_i, 65..74 b_q
constexpr int kSumWords = 75;
int64_t sum_word(const txc::NormalSums& sums, int address);

std::string hex64(uint64_t value);

}  // namespace bench
