// Reference path and scoreboard
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "bench.hpp"
#include "receiver.hpp"
#include "stimulus.hpp"
#include "txc/txc.hpp"

namespace tb {

// The model's transmit path, built from the same parts as txc::TxPath, with
// two additions the pins need: the decoder restarts when the link locks,
// and the lead and hold return to zero on a clk_bb reset.
class ModelPath {
public:
    struct Out {
        bool valid;
        txc::Group out;
        uint8_t en[4];
        uint8_t permit;
        bool framing_loss;
    };

    ModelPath();
    void reset();
    void link_lock() { decoder_.reset(); }
    bool set_lead(int cycles) { return sequencer_.set_lead(cycles); }
    bool set_hold(int cycles) { return sequencer_.set_hold(cycles); }
    void set_armed(bool armed) { sequencer_.set_armed(armed); }
    bool armed() const { return sequencer_.armed(); }

    txc::ParamBanks& banks(int branch) { return banks_[branch]; }
    const txc::ParamBanks& banks(int branch) const { return banks_[branch]; }
    const txc::BranchModel& model(int branch) const { return models_[branch]; }
    const txc::Sequencer& sequencer() const { return sequencer_; }

    Out push(const txc::Group& in, uint16_t control);
    Out push_idle();

private:
    Out advance(bool valid, const txc::Group& in, bool start, uint8_t mask, bool framing_loss);

    txc::ControlDecoder decoder_;
    txc::Sequencer sequencer_;
    txc::ParamBanks banks_[txc::kBranches];
    txc::BranchModel models_[txc::kBranches];
    std::deque<txc::Group> delay_;
    std::deque<bool> delay_valid_;
    uint32_t generation_[txc::kBranches] = {};
};

// Compares every converter group with the reference. The moments at which
// an arm or a trip reaches the sequencer are not visible at the pins, so
// one reference is kept for each group time they can fall on, and each
// one is dropped at its first mismatch.
class Scoreboard {
public:
    Scoreboard(Bench& bench, Baseband& baseband, Receiver& receiver);

    // Host writes, applied to every reference at the group slot of the
    // moment they took effect, where the reference must accept exactly the
    // writes that the pins answered with status 0x80
    enum Setting { kParamWord, kCommit, kLead, kHold };
    void host_write(Setting setting, int branch, int word, uint32_t value, uint8_t status, uint64_t at);
    void set_offset(int steps) { offset_ = steps; }
    // A lane delay on bb_frame adds to the latency, and slack widens the
    // limit against the specification's constant. Such a run keeps its
    // latency out of the comparison between runs.
    void set_input_delay(double delay_ps, double slack_ps)
    {
        input_delay_ = delay_ps;
        latency_slack_ = slack_ps;
        shared_latency_ = false;
    }
    int offset() const { return offset_; }
    // The converter control register, written in the window given
    void set_converter_control(bool link_training, bool obs_training, int branch, uint64_t from, uint64_t to);

    // Events the testbench causes, as windows of wall time
    void expect_arm(uint64_t from, uint64_t to);
    void expect_trip(uint64_t from, uint64_t to);
    void expect_reset(uint64_t from, uint64_t to);
    void link_down(uint64_t from, uint64_t to);
    // Outputs may be zero instead of the reference in this window, and with
    // the link flag the converter link may also lose its framing
    size_t disturb(uint64_t from, uint64_t to, bool link = false);
    void end_disturbance(size_t index, uint64_t to) { disturbances_[index].to = to; }

    size_t candidates() const { return candidates_.size(); }
    uint64_t compared() const { return compared_; }
    uint64_t nonzero() const { return nonzero_; }
    double expected_latency() const;
    double map_latency() const;

    // Latency of every epoch, measured on groups with data
    struct Epoch {
        uint64_t groups = 0;
        double low = 1e18, high = -1e18;        // pin to pin
        double nominal_low = 1e18, nominal_high = -1e18;   // without the injected wander
        double branch_low[txc::kBranches];
        double branch_high[txc::kBranches];
        uint64_t start = 0;
    };
    const std::vector<Epoch>& epochs() const { return epochs_; }
    void report();
    void debug_state() const;
    // Open a window that ends when the crossing runs again
    void disturbed_from(uint64_t from, bool link) { open_.push_back(disturb(from, UINT64_MAX, link)); }
    void settled(uint64_t to)
    {
        for (size_t index : open_)
            end_disturbance(index, to);
        open_.clear();
    }

private:
    struct Expect {
        bool valid;
        txc::Group out;
        uint8_t en[4];
        uint8_t permit;
    };
    enum Kind { kArmed, kTripped, kDown, kReset };
    struct Window {
        uint64_t first;
        uint64_t last;
        Kind kind;
        int watch;            // kill watch that can narrow a trip window, or -1
    };
    struct KillWatch {
        uint64_t from;
        uint64_t to;
        uint64_t kill = 0;
        bool resolved = false;
        uint64_t first = 0;
        uint64_t last = 0;
    };
    struct Candidate {
        ModelPath path;
        std::deque<Expect> outputs;
        uint64_t base = 0;
        std::vector<Window> pending;
        std::deque<uint64_t> recent;
        int64_t armed_at = -1;
        bool up = false;
        int training = 0;
        std::string story;
    };
    struct Slot {
        uint64_t index;
        uint64_t time;
        double nominal;
        bool training;
        uint64_t cycle_time[4];
    };

    void sent(const Baseband::Sent& sent);
    void push(const Baseband::Sent& sent);
    void received(const Receiver::Group& group);
    void enable_edge(const Receiver::Edge& edge);
    void compare_ready();
    bool matches(const Expect& expect, const Receiver::Group& group) const;
    void describe(const Expect& expect, const Receiver::Group& group, uint64_t slot) const;
    bool disturbed(uint64_t time, bool link = false) const;
    uint64_t slot_at(uint64_t time) const;
    const Slot* find_slot(uint64_t index) const;
    void merge();
    const Slot* source_of(uint64_t time, double latency) const;
    bool ready(uint64_t slot) const;
    void keep(const std::vector<bool>& flags, bool remove);
    void forget(uint64_t slot);
    void add_window(uint64_t from, uint64_t to, Kind kind, int watch = -1);
    bool window_range(const Window& window, uint64_t& first, uint64_t& last);
    static void apply(Candidate& candidate, Kind kind, uint64_t slot);
    void record_latency(uint64_t slot, const Receiver::Group& group);
    void search(const Receiver::Group& group, uint64_t slot);
    void check_lead(const Expect& expect, int lead, const Receiver::Group& group);
    uint64_t rise_before(int branch, uint64_t time) const;
    static bool partly_cleared(const std::vector<Candidate>& candidates, uint64_t slot,
                               const Receiver::Group& group);

    Bench& bench_;
    Baseband& baseband_;
    Receiver& receiver_;
    std::vector<Candidate> candidates_;
    std::deque<Slot> slots_;
    std::deque<Receiver::Group> arrivals_;
    struct Action {
        uint64_t slot;
        Setting setting;
        int branch;
        int word;
        uint32_t value;
        uint8_t status;
    };
    struct ControlChange {
        uint64_t at;
        bool training;
        uint16_t payload;
    };
    struct Disturbance {
        uint64_t from;
        uint64_t to;
        bool link;
    };
    std::vector<Disturbance> disturbances_;
    std::vector<KillWatch> watches_;
    std::deque<Baseband::Sent> unpushed_;
    std::vector<Action> actions_;
    std::deque<ControlChange> control_changes_;

    int offset_ = 24;
    double input_delay_ = 0;
    double latency_slack_ = 0;
    bool shared_latency_ = true;
    bool conv_training_ = false;
    uint16_t conv_payload_ = 0;
    uint64_t last_slot_ = UINT64_MAX;
    uint64_t last_time_ = 0;
    bool last_idle_ = true;
    bool latency_reported_ = false;
    uint64_t compared_ = 0;
    uint64_t nonzero_ = 0;
    uint64_t unmapped_ = 0;
    bool searched_ = false;
    // Enable rises and converter trainings at the pins
    std::deque<uint64_t> rises_[txc::kBranches];
    std::deque<uint64_t> trainings_;
    uint8_t last_permit_ = 0;
    uint64_t lead_checks_ = 0;
    double lead_low_ = 1e18;
    double lead_high_ = -1e18;
    std::vector<size_t> open_;
    uint64_t merge_count_ = 0;
    uint64_t trace_from_ = 0;
    std::vector<Epoch> epochs_;
    bool epoch_open_ = false;
    uint64_t last_arrival_ = 0;
    bool mapping_locked_ = false;
    double epoch_latency_ = 0;
};

}  // namespace tb
