// Kill and re-arm guard at the pins
#include "guard.hpp"

#include <algorithm>

#include "Vtop.h"

namespace tb {

namespace {

// The kill clears the output register at once, but the word already in the
// output gearing still leaves, so the data lanes may carry it for up to two
// clk_conv cycles after the enables fall
constexpr uint64_t kDataGrace = uint64_t(2 * kCyclePs);

// Enable history kept for the lead check, more than the largest lead
constexpr uint64_t kHistory = 3 * kUs;

// Event times are rounded to whole picoseconds
constexpr uint64_t kEdgeTolerance = 2;

constexpr uint16_t kArmAddress = kHk | 0x012;
constexpr uint16_t kLeadAddress = kBb | 0x080;
constexpr uint16_t kConvControlAddress = kConv | 0x004;

// A CONV_CONTROL write is done 9 clk_hk cycles after its issue at the
// latest. It is taken at the next group and leaves after the output stage
// of 5.5 clk_conv cycles, so four groups cover both.
constexpr uint64_t kTrainingReach = 9 * 40 * kNs + uint64_t(4 * kGroupPs);

}  // namespace

KillGuard::KillGuard(Bench& bench, Receiver& receiver, SpiHost& host) : bench_(bench), receiver_(receiver)
{
    bench_.on_eval([this] { watch(); });
    receiver.on_bit.push_back([this](uint64_t launch, uint16_t data) { bit(launch, data); });
    receiver.on_group.push_back([this](const Receiver::Group& group) { this->group(group); });
    host.frame_started.push_back([this](const SpiHost::Frame& frame) { frame_started(frame); });
    host.frame_ended.push_back([this](const SpiHost::Frame& frame) { frame_ended(frame); });
}

void KillGuard::expect_kill(uint64_t cause, uint64_t deadline, bool exact, const std::string& what)
{
    open_.push_back(Expectation{cause, std::max(cause, deadline), exact, false, what});
}

void KillGuard::block(uint64_t time, uint64_t cause, const std::string& why)
{
    if (blocked_)
        return;
    blocked_ = true;
    low_since_ = time;
    blocked_by_ = why;
    ++kills_;
    open_.erase(std::remove_if(open_.begin(), open_.end(), [time](const Expectation& e) { return e.cause <= time; }),
                open_.end());
    if (on_blocked)
        on_blocked(cause, time);
}

void KillGuard::watch()
{
    Vtop& pins = bench_.pins();
    uint64_t now = bench_.now();

    // Note every converter clock edge, and whether it belongs to a fall
    if (pins.conv_clk != conv_clock_) {
        conv_clock_ = pins.conv_clk;
        conv_edge_ = now;
        if (fall_pending_ && clocked(fall_time_, now))
            fall_clocked_ = true;
    }

    // Take a fall off the converter clock as the kill of an open trip
    if (fall_pending_ && now > fall_time_ + receiver_.enable_advance() + kEdgeTolerance) {
        fall_pending_ = false;
        if (!fall_clocked_)
            for (const Expectation& e : open_)
                if (fall_time_ >= e.cause) {
                    block(fall_time_, e.cause, e.what);
                    break;
                }
    }

    // Check the enables at each deadline and at each exact cause
    for (Expectation& e : open_) {
        if (blocked_)
            break;
        if (e.exact && now >= e.cause && enables_ == 0) {
            block(std::max(e.cause, enables_since_), e.cause, e.what);
            break;
        }
        if (!e.deadline_checked && now >= e.deadline) {
            e.deadline_checked = true;
            if (!tally.check(enables_ == 0, "%s: pa_en is 0x%02x %.1f ns after the cause, at its deadline",
                             e.what.c_str(), enables_, (e.deadline - e.cause) / 1000.0))
                continue;
            block(std::max(e.deadline, enables_since_), e.cause, e.what);
            break;
        }
    }

    uint8_t value = uint8_t(pins.pa_en);
    if (value == enables_)
        return;

    // Record the edge of every branch
    for (int b = 0; b < txc::kBranches; ++b) {
        bool high = (value >> b) & 1;
        if (high == bool((enables_ >> b) & 1))
            continue;
        std::deque<Edge>& history = history_[b];
        history.push_back(Edge{now, high});
        while (history.size() > 2 && history[1].time + kHistory < now)
            history.pop_front();
    }

    uint8_t rose = value & ~enables_;
    if (rose)
        rise(now, rose);
    if (value == 0) {
        fall_pending_ = true;
        fall_time_ = now;
        fall_clocked_ = clocked(now, conv_edge_);
        for (const Expectation& e : open_) {
            if (blocked_)
                break;
            if ((e.exact && now >= e.cause) || (e.deadline_checked && now >= e.deadline))
                block(now, e.cause, e.what);
        }
    }
    enables_ = value;
    enables_since_ = now;
}

// A clocked enable edge comes the output delay ahead of its conv_clk edge
bool KillGuard::clocked(uint64_t fall, uint64_t edge) const
{
    int64_t offset = int64_t(edge) - int64_t(fall + receiver_.enable_advance());
    return offset >= -int64_t(kEdgeTolerance) && offset <= int64_t(kEdgeTolerance);
}

// A rise while blocked is allowed only after the issue of an arm that the
// slice accepts. The status comes at the end of the frame, well after the
// arm takes effect, so a rise after the issue waits for the answer.
void KillGuard::rise(uint64_t time, uint8_t bits)
{
    if (!blocked_) {
        if (on_rise)
            on_rise(time, bits);
        return;
    }
    if (arm_in_flight_ && time >= arm_issue_) {
        pending_rises_.emplace_back(time, bits);
        return;
    }
    tally.fail("pa_en 0x%02x rose %.1f ns after the kill (%s) with no arm accepted", bits,
               (time - low_since_) / 1000.0, blocked_by_.c_str());
}

void KillGuard::frame_started(const SpiHost::Frame& frame)
{
    if (!frame.read && frame.address == kConvControlAddress) {
        if (frame.data & 0x10) {
            if (training_until_ != UINT64_MAX)
                training_from_ = frame.result.issue;
            training_until_ = UINT64_MAX;
        } else if (training_until_ == UINT64_MAX) {
            training_until_ = frame.result.issue + kTrainingReach;
        }
    }
    if (!frame.read && frame.address == kArmAddress && (frame.data & 1)) {
        arm_in_flight_ = true;
        arm_issue_ = frame.result.issue;
    }
}

void KillGuard::frame_ended(const SpiHost::Frame& frame)
{
    if (frame.read)
        return;
    if (frame.address == kLeadAddress && frame.result.status == kDone)
        lead_ = int(frame.data & 0x7F);
    if (frame.address != kArmAddress || !(frame.data & 1))
        return;

    arm_in_flight_ = false;
    uint64_t issue = frame.result.issue;
    bool accepted = frame.result.status == kDone;
    if (!accepted) {
        for (const auto& pending : pending_rises_)
            tally.fail("pa_en 0x%02x rose %.1f ns after the kill (%s), under an arm answered 0x%02x",
                       pending.second, (pending.first - low_since_) / 1000.0, blocked_by_.c_str(),
                       frame.result.status);
        if (pending_data_)
            tally.fail("conv_data (%ld bits) after the kill (%s), under an arm answered 0x%02x", pending_data_,
                       blocked_by_.c_str(), frame.result.status);
    }
    std::vector<std::pair<uint64_t, uint8_t>> rises;
    rises.swap(pending_rises_);
    pending_data_ = 0;
    if (!accepted)
        return;

    open_.erase(std::remove_if(open_.begin(), open_.end(), [issue](const Expectation& e) { return e.cause < issue; }),
                open_.end());
    if (!blocked_)
        return;
    blocked_ = false;
    ++releases_;
    if (data_failures_ == 0)
        tally.pass();
    else
        tally.note("kill guard: %ld data bits while tripped, released by the arm issued at %.3f ns", data_failures_,
                   issue / 1000.0);
    data_failures_ = 0;
    if (on_released)
        on_released(issue);
    for (const auto& pending : rises)
        if (on_rise)
            on_rise(pending.first, pending.second);
}

void KillGuard::bit(uint64_t launch, uint16_t data)
{
    if (!blocked_ || data == 0 || launch < low_since_ + kDataGrace)
        return;

    // Link training puts the training word on every lane while tripped, so
    // each bit of it is 1 or 0 on all 16 data lanes at once
    if (data == 0xFFFF && launch >= training_from_ && launch <= training_until_)
        return;
    if (arm_in_flight_ && launch >= arm_issue_) {
        ++pending_data_;
        return;
    }
    if (++data_failures_ == 1)
        tally.fail("conv_data 0x%04x launched %.1f ns after the kill (%s) with the latch tripped", data,
                   (launch - low_since_) / 1000.0, blocked_by_.c_str());
}

bool KillGuard::high_throughout(int branch, uint64_t from, uint64_t to) const
{
    const std::deque<Edge>& history = history_[branch];
    auto after = std::upper_bound(history.begin(), history.end(), from,
                                  [](uint64_t t, const Edge& edge) { return t < edge.time; });
    if (after == history.begin() || !(after - 1)->high)
        return false;
    for (auto it = after; it != history.end() && it->time <= to; ++it)
        if (!it->high)
            return false;
    return true;
}

// Every sample with data must have its enable high from a lead before its
// group. The end stops a cycle short, because a kill can land after the
// output gearing has already taken the word.
void KillGuard::group(const Receiver::Group& group)
{
    if (group.control == txc::kTrainingWord)
        last_training_ = group.time;
    if (!group.control_ok || group.control == txc::kTrainingWord || group.data_zero)
        return;

    // Converter link training holds the enables low, and when it ends in a
    // burst they come back with the data, so that burst has no lead to check
    uint64_t from = group.cycle_time[0] - uint64_t(lead_ * kCyclePs + kClockPs) - receiver_.enable_advance() + 5;
    if (last_training_ != 0 && last_training_ + uint64_t(kGroupPs) >= from)
        return;
    for (int b = 0; b < txc::kBranches; ++b) {
        if (group.group.s[b].i == 0 && group.group.s[b].q == 0)
            continue;
        uint64_t to = group.cycle_time[b / 2] - uint64_t(kCyclePs);
        ++lead_checks_;
        tally.check(high_throughout(b, from, std::max(from, to)),
                    "branch %d sends %d,%d at %.3f ns without pa_en[%d] high since the lead of %d cycles", b,
                    group.group.s[b].i, group.group.s[b].q, group.cycle_time[b / 2] / 1000.0, b, lead_);
    }
}

void KillGuard::finish()
{
    for (const auto& pending : pending_rises_)
        tally.fail("pa_en 0x%02x rose %.1f ns after the kill (%s) and no arm answered", pending.second,
                   (pending.first - low_since_) / 1000.0, blocked_by_.c_str());
    pending_rises_.clear();
    tally.note("kill guard: %ld kills, %ld releases by an accepted arm, %lu samples checked against their lead",
               kills_, releases_, (unsigned long)lead_checks_);
}

}  // namespace tb
