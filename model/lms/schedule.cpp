// Capture schedule
#include "schedule.hpp"

namespace txc {

const char* cancel_reason_name(CancelReason reason)
{
    switch (reason) {
    case CancelReason::None: return "none";
    case CancelReason::TriggerTimeout: return "trigger timeout";
    case CancelReason::Stop: return "stop";
    case CancelReason::Trip: return "trip";
    case CancelReason::FillTimeout: return "fill timeout";
    case CancelReason::ObservationLost: return "observation lost";
    case CancelReason::PortDown: return "port down";
    }
    return "?";
}

bool schedule_config_valid(const ScheduleConfig& config)
{
    if (config.branches == 0 || config.wake_number < 1 || config.wake_number > 0xFFFF)
        return false;
    if (config.pre_delay < 0 || config.pre_delay > 0xFF || config.settle < 0 ||
        config.settle > 0xFFFF || config.timeout < 0 || config.timeout > 0xFFFF)
        return false;
    if (config.offset_count < 1 || config.offset_count > kScheduleOffsets)
        return false;
    for (int k = 0; k < kScheduleOffsets; ++k)
        if (config.offsets[k] < 0 || config.offsets[k] > 0xFFFF)
            return false;
    return true;
}

bool CaptureSchedule::start(const ScheduleConfig& config)
{
    if (running() || !schedule_config_valid(config))
        return false;
    config_ = config;
    started_ = filled_ = cancelled_ = skipped_ = 0;
    last_filled_ = last_cancel_branch_ = 0;
    last_reason_ = CancelReason::None;
    for (int b = 0; b < kBranches; ++b)
        cursor_[b] = 0;
    branch_ = 0;
    while (!((config_.branches >> branch_) & 1))
        ++branch_;

    // Send the select again, because the converter may have been reset
    select_valid_ = false;
    state_ = State::Select;
    return true;
}

CaptureSchedule::Outputs CaptureSchedule::stop()
{
    Outputs out;
    if (state_ == State::Fill) {
        ++cancelled_;
        out.cancelled = true;
        out.reason = CancelReason::Stop;
        last_reason_ = CancelReason::Stop;
        last_cancel_branch_ = branch_;
    }
    state_ = State::Stopped;
    out.select = select_;
    return out;
}

void CaptureSchedule::reset()
{
    *this = CaptureSchedule();
}

CaptureSetup CaptureSchedule::entry() const
{
    CaptureSetup setup;
    setup.branch = branch_;
    setup.wake_number = config_.wake_number;
    setup.offset = config_.offsets[cursor_[branch_]];
    setup.pre_delay = config_.pre_delay;
    setup.sequence = started_;
    return setup;
}

void CaptureSchedule::next()
{
    cursor_[branch_] = (cursor_[branch_] + 1) % config_.offset_count;
    do
        branch_ = (branch_ + 1) % kBranches;
    while (!((config_.branches >> branch_) & 1));
    state_ = State::Select;
}

// Go back to the select, and send it again after a trip
void CaptureSchedule::back(bool armed)
{
    state_ = State::Select;
    if (!armed)
        select_valid_ = false;
}

void CaptureSchedule::trigger(const Inputs& in, Outputs& out)
{
    if (!in.observation_ready) {
        end(out, CancelReason::PortDown, false);
        return;
    }
    out.trigger = true;
    out.setup = entry();
    ++started_;
    fill_count_ = 0;
    state_ = State::Fill;
}

void CaptureSchedule::end(Outputs& out, CancelReason reason, bool started)
{
    if (started) {
        ++cancelled_;
        out.cancelled = true;
    } else {
        ++skipped_;
        out.skipped = true;
    }
    out.reason = reason;
    last_reason_ = reason;
    last_cancel_branch_ = branch_;
    next();
}

CaptureSchedule::Outputs CaptureSchedule::step(const Inputs& in)
{
    Outputs out;
    uint8_t wakes = uint8_t(in.on & ~last_on_);
    last_on_ = in.on;
    bool wake = (wakes >> branch_) & 1;

    if (in.command) {
        out.select = select_;
        out.setup = entry();
        out.hold = false;
        return out;
    }

    // Send the select again after a trip, which may have reset the converter
    if (!in.armed && state_ != State::Stopped)
        select_valid_ = false;

    switch (state_) {
    case State::Stopped:
        break;

    case State::Select:
        if (!in.armed || !in.locked || !in.buffer_free || !in.ports_up)
            break;
        if (!select_valid_ || select_ != branch_) {
            if (in.select_seen) {
                select_ = branch_;
                select_valid_ = true;
                out.select_change = true;
            }
            break;
        }
        if (!in.select_seen)
            break;
        state_ = State::Settle;
        remaining_ = config_.settle;
        break;

    case State::Settle:
        if (!in.armed || !in.locked) {
            back(in.armed);
            break;
        }
        if (remaining_ > 0) {
            --remaining_;
            break;
        }
        state_ = State::Wait;
        wakes_ = 0;
        timer_ = 0;
        out.wait_started = true;
        [[fallthrough]];

    case State::Wait:
        if (!in.armed || !in.locked) {
            back(in.armed);
            break;
        }
        if (wake && ++wakes_ == config_.wake_number) {
            int offset = config_.offsets[cursor_[branch_]];
            if (offset == 0) {
                trigger(in, out);
            } else {
                state_ = State::Offset;
                remaining_ = offset - 1;
            }
            break;
        }
        if (config_.timeout && ++timer_ == config_.timeout * kTimeoutUnit)
            end(out, CancelReason::TriggerTimeout, false);
        break;

    case State::Offset:
        if (!in.armed || !in.locked) {
            back(in.armed);
            break;
        }
        if (remaining_ > 0) {
            --remaining_;
            break;
        }
        trigger(in, out);
        break;

    case State::Fill:
        ++fill_count_;
        if (!in.armed) {
            end(out, CancelReason::Trip, true);
        } else if (in.observation_done && in.observation_failed) {
            end(out, CancelReason::ObservationLost, true);
        } else if (in.observation_done && in.copy_done && fill_count_ >= Capture::kLength) {
            ++filled_;
            last_filled_ = branch_;
            out.filled = true;
            next();
        } else if (fill_count_ >= kFillTimeout) {
            end(out, CancelReason::FillTimeout, true);
        }
        break;
    }

    if (!out.trigger)
        out.setup = entry();
    out.select = select_;
    out.hold = state_ == State::Fill;
    return out;
}

}  // namespace txc
