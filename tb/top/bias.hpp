// Gate-bias DAC model
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "bench.hpp"
#include "txc/txc.hpp"

namespace tb {

// Frame layout of the DAC, counted in bits from the last one shifted in
struct BiasFormat {
    int bits = 16;
    bool falling_edge = true;     // SDI is taken on the falling edge of bias_sclk
    int address_lsb = 12;
    int address_bits = 3;
    int code_lsb = 0;
    int code_bits = 12;
};

// What the sequencing check expects of the codes. An on code of -1 accepts
// any code other than the off code.
struct BiasSequence {
    bool enabled = false;
    uint32_t off_code = 0;
    std::array<int64_t, txc::kBranches> on_code = {-1, -1, -1, -1, -1, -1, -1, -1};
    uint64_t settle = 1 * kUs;
    uint64_t off_within = 20 * kUs;
};

class BiasDac {
public:
    struct Frame {
        uint64_t start;     // bias_sync_n falls
        uint64_t end;       // bias_sync_n rises, when the DAC loads the code
        uint32_t word;
        int channel;
        uint32_t code;
    };

    BiasDac(Bench& bench, const BiasFormat& format, const BiasSequence& sequence);

    const std::vector<Frame>& frames() const { return frames_; }

    // Events from the kill guard
    void killed(uint64_t time);
    void armed(uint64_t issue);
    void rose(uint64_t time);

    void finish();

private:
    void watch();
    void end_frame();
    bool is_on(int channel, uint32_t code) const;

    Bench& bench_;
    BiasFormat format_;
    BiasSequence sequence_;
    bool started_ = false;
    int sync_ = 1;
    int clock_ = 0;
    int data_ = 0;
    bool in_frame_ = false;
    bool hold_reported_ = false;
    uint64_t start_ = 0;
    int count_ = 0;
    uint64_t word_ = 0;
    std::vector<Frame> frames_;
    bool rise_pending_ = true;
    uint64_t arm_issue_ = 0;
    long sequence_checks_ = 0;
    long odd_frames_ = 0;
};

}  // namespace tb
