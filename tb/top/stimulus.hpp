// Clock and baseband link stimulus
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "bench.hpp"
#include "txc/txc.hpp"

namespace tb {

// Free-running clock on one input pin
class ClockSource {
public:
    ClockSource(Bench& bench, std::function<void(int)> drive, double period_ps, double ppm = 0.0);

    void start(uint64_t time);
    void stop();
    void resume(uint64_t time) { start(time); }
    bool running() const { return running_; }
    double period() const { return period_; }
    // Run faster by a factor from the next edge on, keeping the phase
    void set_rate(double factor);

    // First rising edge at or after a time, while the clock runs
    uint64_t next_rise(uint64_t time) const;

private:
    void edge(uint64_t epoch);
    uint64_t edge_time(uint64_t count) const;

    Bench& bench_;
    std::function<void(int)> drive_;
    double nominal_period_;
    double period_;
    double origin_ = 0;
    uint64_t count_ = 0;
    uint64_t epoch_ = 0;
    bool running_ = false;
    bool stopping_ = false;
};

// Baseband transmitter: forwarded clock, 16 data lanes and the frame lane
class Baseband {
public:
    struct Sent {
        uint64_t index;
        uint64_t time;       // start of the first bit at the bb_frame pin
        double nominal;      // the same without wander
        uint64_t cycle_time[4];
        uint16_t control;    // control word as sent
        bool training;
        txc::Group group;
    };

    explicit Baseband(Bench& bench);

    void set_skew(int lane, int ps);
    int skew(int lane) const { return skew_[lane]; }
    void set_wander(double amplitude_ps, double period_ps);
    double wander_amplitude() const { return wander_amplitude_; }
    // Bit rate as a factor of 491.52 Mb/s, from the next bit on
    void set_rate(double factor);

    void start(uint64_t time);
    void stop();
    bool running() const { return running_; }

    // Content: queued training and groups first, then the source
    void train(int groups);
    void send(const std::vector<txc::Group>& groups);
    void set_source(std::function<txc::Group()> source) { source_ = std::move(source); }
    void clear_queue() { queue_.clear(); }
    size_t queued() const;
    void corrupt(uint64_t index, uint16_t mask) { corruptions_.push_back({index, mask}); }

    std::function<void(const Sent&)> on_sent;
    uint64_t sent() const { return next_index_; }
    uint64_t woken_sent() const { return woken_sent_; }

private:
    struct Item {
        int training;
        txc::Group group;
    };
    struct Corruption {
        uint64_t index;
        uint16_t mask;
    };

    void step(uint64_t epoch);
    double nominal_time(uint64_t bit) const;
    double edge_time(uint64_t bit) const;
    void next_group();

    Bench& bench_;
    std::array<int, txc::kLanes> skew_{};
    std::vector<int> skew_values_;
    double wander_amplitude_ = 0;
    double wander_period_ = 1;
    double origin_ = 0;
    double bit_ps_ = kBitPs;
    double rate_origin_ = 0;
    uint64_t rate_bit_ = 0;
    uint64_t bit_ = 0;
    uint64_t epoch_ = 0;
    bool running_ = false;
    bool stopping_ = false;

    std::deque<Item> queue_;
    std::function<txc::Group()> source_;
    std::vector<Corruption> corruptions_;
    std::array<uint16_t, txc::kLanes> lane_word_{};
    uint64_t next_index_ = 0;
    uint64_t woken_sent_ = 0;
};

}  // namespace tb
