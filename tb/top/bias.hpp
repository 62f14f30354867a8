// Gate-bias DAC model
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "bench.hpp"
#include "txc/txc.hpp"

namespace tb {

// Frame layout of the DAC, counted in bits from the last one shifted in.
// Bits outside the command, address and code fields must be zero.
struct BiasFormat {
    int bits = 24;
    bool falling_edge = true;     // SDI is taken on the falling edge of bias_sclk
    bool clock_idles_high = true;
    int command_lsb = 20;
    int command_bits = 4;
    uint32_t command = 0x3;
    int address_lsb = 16;
    int address_bits = 3;
    int code_lsb = 0;
    int code_bits = 16;
};

// What the sequencing check expects of the codes. An on code of -1 accepts
// any code other than the off code.
struct BiasSequence {
    bool enabled = true;
    uint32_t off_code = 0;
    std::array<int64_t, txc::kBranches> on_code = {0xA000, 0xA101, 0xA202, 0xA303,
                                                   0xA404, 0xA505, 0xA606, 0xA707};
    uint64_t settle = 2 * kUs;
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
    long odd_frames() const { return odd_frames_; }

    // Events from the kill guard
    void killed(uint64_t cause, uint64_t time);
    // A clk_hk reset leaves the port idle, so its kill sends no off codes
    void power_on_reset(uint64_t from, uint64_t to) { quiet_.push_back({from, to}); }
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
    std::vector<std::pair<uint64_t, uint64_t>> quiet_;
};

}  // namespace tb
