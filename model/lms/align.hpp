// Capture alignment
#pragma once

#include <cstdint>
#include <vector>

#include "txc/types.hpp"

namespace txc {

struct Alignment {
    static constexpr int kLags = 64;
    static constexpr int kStride = 4;  // every fourth sample enters the correlation
    static constexpr int kTerms = (4096 - kLags) / kStride;

    static constexpr int kPhaseBits = 7;
    static constexpr int kPhases = 1 << kPhaseBits;
    static constexpr int kTaps = 12;

    bool valid = false;
    int peak = 0;      // whole lag of the largest magnitude
    int coarse = 0;    // position from the whole-lag parabola, 1/128 sample
    int position = 0;  // refined position, 1/128 sample
    int lag = 0;       // position >> 7
    int phase = 0;     // position & 127
    uint32_t magnitude[kLags] = {};
};

// Interpolator, 128 phases of 12 taps, 14 fraction bits, every phase sums to 2^14
extern const int16_t kInterpolator[Alignment::kPhases][Alignment::kTaps];

uint64_t isqrt(uint64_t v);

// Complex correlation of the observation with the rebuilt corrector output
Alignment align(const std::vector<Sample>& sent, const std::vector<Sample>& observed);

// Position from the correlations at centre and 16/128 sample either side,
// within 8/128 of centre. The sums run over n = 8, 12, up to length - 72, and
// magnitudes gets the three magnitudes in position order.
int refine(const std::vector<Sample>& sent, const std::vector<Sample>& observed, int centre,
           uint32_t* magnitudes = nullptr, int length = 4096);

// Observation at n + lag + phase / 128, in units of 1/4 observation LSB.
// Needs n + lag - 5 >= 0 and n + lag + 6 < observed.size().
Sample aligned_sample(const std::vector<Sample>& observed, const Alignment& alignment, int n);

}  // namespace txc
