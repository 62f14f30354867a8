// Capture schedule
#pragma once

#include <cstdint>

#include "capture.hpp"

namespace txc {

constexpr int kScheduleOffsets = 8;
constexpr int kTimeoutUnit = 1024;      // samples per step of the trigger timeout
constexpr int kFillTimeout = 8192;      // samples from the first reference sample

struct ScheduleConfig {
    uint8_t branches = 0xFF;  // branches taken in turn
    int wake_number = 1;
    int pre_delay = 8;
    int settle = 128;         // samples after the select is seen, before wakes count
    int timeout = 256;        // in kTimeoutUnit samples, 0 waits for ever
    int offset_count = 1;
    int offsets[kScheduleOffsets] = {};
};

// Status codes of the last cancel, as CAPTURE_LAST reports them
enum class CancelReason {
    None = 0,
    TriggerTimeout = 1,
    Stop = 2,
    Trip = 3,
    FillTimeout = 4,
    ObservationLost = 5,
    PortDown = 6,
};

const char* cancel_reason_name(CancelReason reason);

// Valid register values; start() refuses anything else
bool schedule_config_valid(const ScheduleConfig& config);

class CaptureSchedule {
public:
    enum class State { Stopped, Select, Settle, Wait, Offset, Fill };

    // What the schedule sees at the strobe of one sample
    struct Inputs {
        uint8_t on = 0;                   // enable state of every branch
        bool armed = true;                // sequencer armed
        bool locked = true;               // observation link locked
        bool select_seen = true;          // no select change in flight
        bool buffer_free = true;          // a buffer is free for a new capture
        bool ports_up = true;             // observation and engine ports up
        bool observation_ready = true;    // the observation port takes a window now
        bool observation_done = false;    // the window of the filling capture has ended
        bool observation_failed = false;  // ... without its 4,096 samples
        bool copy_done = true;            // parameter copy and snapshot stored
        bool command = false;             // a start or stop acted at this strobe and replaces its step
    };

    struct Outputs {
        bool select_change = false;  // the select moves to select at this sample
        int select = 0;
        bool wait_started = false;   // wakes count from this sample on
        CaptureSetup setup;          // of the entry in progress
        bool trigger = false;        // this sample is the first reference sample
        bool filled = false;
        bool cancelled = false;      // a capture that had started ends unfilled
        bool skipped = false;        // an entry ends without a trigger
        CancelReason reason = CancelReason::None;
        bool hold = false;           // swap hold at the next sample
    };

    CaptureSchedule() = default;

    // False while running or for a configuration out of range
    bool start(const ScheduleConfig& config);
    // Ends the schedule. A started capture is cancelled.
    Outputs stop();
    // clk_bb reset
    void reset();

    Outputs step(const Inputs& in);

    State state() const { return state_; }
    bool running() const { return state_ != State::Stopped; }
    int branch() const { return branch_; }
    int select() const { return select_; }
    const ScheduleConfig& config() const { return config_; }

    uint16_t started() const { return started_; }
    uint16_t filled() const { return filled_; }
    uint16_t cancelled() const { return cancelled_; }
    uint16_t skipped() const { return skipped_; }
    int last_filled_branch() const { return last_filled_; }
    int last_cancel_branch() const { return last_cancel_branch_; }
    CancelReason last_reason() const { return last_reason_; }

private:
    CaptureSetup entry() const;
    void next();
    void back(bool armed);
    void trigger(const Inputs& in, Outputs& out);
    void end(Outputs& out, CancelReason reason, bool started);

    ScheduleConfig config_;
    State state_ = State::Stopped;
    int branch_ = 0;
    int cursor_[kBranches] = {};
    uint8_t last_on_ = 0;
    int select_ = 0;
    bool select_valid_ = false;
    int remaining_ = 0;
    int wakes_ = 0;
    int timer_ = 0;
    int fill_count_ = 0;
    uint16_t started_ = 0, filled_ = 0, cancelled_ = 0, skipped_ = 0;
    int last_filled_ = 0, last_cancel_branch_ = 0;
    CancelReason last_reason_ = CancelReason::None;
};

}  // namespace txc
