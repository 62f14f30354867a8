// Kill and re-arm guard at the pins
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "bench.hpp"
#include "host.hpp"
#include "receiver.hpp"
#include "txc/txc.hpp"

namespace tb {

class KillGuard {
public:
    KillGuard(Bench& bench, Receiver& receiver, SpiHost& host);

    // A kill caused no earlier than cause. With exact set the cause itself
    // takes the enables low (a reset at a known moment), otherwise the kill
    // is the first asynchronous fall or, at the latest, the deadline.
    void expect_kill(uint64_t cause, uint64_t deadline, bool exact, const std::string& what);

    // A clk_bb reset returns the lead to zero
    void lead_cleared() { lead_ = 0; }

    bool blocked() const { return blocked_; }
    uint64_t blocked_since() const { return low_since_; }
    long kills() const { return kills_; }
    long releases() const { return releases_; }
    uint64_t lead_checks() const { return lead_checks_; }

    // Observers of the guard's own events, for the gate-bias check
    // Earliest cause and the moment the enables were taken as killed
    std::function<void(uint64_t, uint64_t)> on_blocked;
    std::function<void(uint64_t)> on_released;
    std::function<void(uint64_t, uint8_t)> on_rise;

    void finish();

private:
    struct Expectation {
        uint64_t cause;
        uint64_t deadline;
        bool exact;
        bool deadline_checked;
        std::string what;
    };
    struct Edge {
        uint64_t time;
        bool high;
    };

    void watch();
    void block(uint64_t time, uint64_t cause, const std::string& why);
    void rise(uint64_t time, uint8_t bits);
    void frame_started(const SpiHost::Frame& frame);
    void frame_ended(const SpiHost::Frame& frame);
    void bit(uint64_t launch, uint16_t data);
    void group(const Receiver::Group& group);
    bool high_throughout(int branch, uint64_t from, uint64_t to) const;

    bool clocked(uint64_t fall, uint64_t edge) const;

    Bench& bench_;
    const Receiver& receiver_;

    uint8_t enables_ = 0;
    uint64_t enables_since_ = 0;
    int conv_clock_ = 0;
    uint64_t conv_edge_ = 0;
    bool fall_pending_ = false;
    uint64_t fall_time_ = 0;
    bool fall_clocked_ = false;

    // The latch is set at power-up, so the guard starts blocked
    bool blocked_ = true;
    uint64_t low_since_ = 0;
    std::string blocked_by_ = "power-up";
    std::vector<Expectation> open_;
    std::vector<std::pair<uint64_t, uint8_t>> pending_rises_;
    bool arm_in_flight_ = false;
    uint64_t arm_issue_ = 0;
    long kills_ = 0;
    long releases_ = 0;
    long data_failures_ = 0;
    long pending_data_ = 0;

    int lead_ = 0;
    std::deque<Edge> history_[txc::kBranches];
    uint64_t lead_checks_ = 0;
    uint64_t last_training_ = 0;

    // Converter link training requested through CONV_CONTROL [4]
    uint64_t training_from_ = UINT64_MAX;
    uint64_t training_until_ = 0;
};

}  // namespace tb
