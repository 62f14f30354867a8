// Converter link receiver and PA enable monitor
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "bench.hpp"
#include "txc/txc.hpp"

namespace tb {

class Receiver {
public:
    struct Group {
        uint64_t index;
        uint64_t time;        // launch of the first bit (CW[15])
        uint64_t cycle_time[4];
        uint16_t control;
        bool control_ok;
        bool on_rising;       // every nibble starts on a rising conv_clk edge
        txc::Group group;
        uint8_t en[4];        // pa_en at the first bit of each cycle
        bool data_zero;
    };
    struct Edge {
        uint64_t time;
        uint8_t before;
        uint8_t after;
        int position;         // bit of the nibble launched with it, -1 if none
    };

    explicit Receiver(Bench& bench);

    std::vector<std::function<void(const Group&)>> on_group;
    // Every sampled converter bit: the conv_clk edge that launched it and conv_data
    std::vector<std::function<void(uint64_t, uint16_t)>> on_bit;
    std::function<void(const Edge&)> on_enable_edge;
    std::function<void()> on_lock_lost;

    // Time by which every pa_en edge leads the conv_clk edge it belongs to,
    // the output delay of the converter data and clock lanes
    void set_enable_advance(uint64_t ps) { enable_advance_ = ps; }
    uint64_t enable_advance() const { return enable_advance_; }

    bool locked() const { return locked_; }
    long groups() const { return groups_; }
    uint64_t last_data_high() const;
    uint64_t last_enable_high() const;

private:
    struct Bit {
        uint64_t time;
        bool rising;
        uint16_t data;
        int frame;
        uint8_t en;
    };

    void watch();
    void sample(uint64_t edge_time, bool rising);
    void frame_search();
    void decode(uint64_t first);

    Bench& bench_;
    int clock_ = 0;
    uint8_t enables_ = 0;
    uint64_t enable_high_until_ = 0;
    uint64_t data_high_ = 0;

    std::deque<Edge> edges_;
    std::deque<Bit> bits_;
    uint64_t first_bit_ = 0;       // absolute index of bits_.front()
    bool locked_ = false;
    uint64_t group_start_ = 0;     // absolute index of the next group's first bit
    uint64_t candidate_ = 0;
    int consecutive_ = 0;
    int misses_ = 0;
    long groups_ = 0;
    bool debug_ = false;
    uint64_t enable_advance_ = 0;
    int frame_level_ = 0;
};

}  // namespace tb
