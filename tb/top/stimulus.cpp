// Clock and baseband link stimulus
#include "stimulus.hpp"

#include <algorithm>
#include <cmath>

#include "Vtop.h"

namespace tb {

ClockSource::ClockSource(Bench& bench, std::function<void(int)> drive, double period_ps, double ppm)
    : bench_(bench), drive_(std::move(drive)), nominal_period_(period_ps * (1.0 - ppm * 1e-6)),
      period_(nominal_period_)
{
}

void ClockSource::set_rate(double factor)
{
    double period = nominal_period_ / factor;
    origin_ += double(count_) * (period_ - period) / 2;
    period_ = period;
}

uint64_t ClockSource::edge_time(uint64_t count) const
{
    return uint64_t(std::llround(origin_ + count * period_ / 2));
}

void ClockSource::start(uint64_t time)
{
    ++epoch_;
    origin_ = double(time);
    count_ = 0;
    running_ = true;
    stopping_ = false;
    uint64_t epoch = epoch_;
    bench_.at(time, [this, epoch] { edge(epoch); });
}

void ClockSource::stop()
{
    stopping_ = true;
}

void ClockSource::edge(uint64_t epoch)
{
    if (epoch != epoch_)
        return;

    // Even counts rise; a stop takes effect after a falling edge
    bool rising = (count_ % 2) == 0;
    if (stopping_ && rising) {
        running_ = false;
        return;
    }
    drive_(rising ? 1 : 0);
    ++count_;
    bench_.at(edge_time(count_), [this, epoch] { edge(epoch); });
}

uint64_t ClockSource::next_rise(uint64_t time) const
{
    double periods = std::ceil((double(time) - origin_) / period_);
    if (periods < 0)
        periods = 0;
    uint64_t rise = edge_time(uint64_t(periods) * 2);
    while (rise < time)
        rise = edge_time((uint64_t(std::llround((double(rise) - origin_) / period_)) + 1) * 2);
    return rise;
}

Baseband::Baseband(Bench& bench) : bench_(bench)
{
    skew_values_ = {0};
}

void Baseband::set_skew(int lane, int ps)
{
    skew_[lane] = ps;
    skew_values_.clear();
    for (int value : skew_)
        if (std::find(skew_values_.begin(), skew_values_.end(), value) == skew_values_.end())
            skew_values_.push_back(value);
    std::sort(skew_values_.begin(), skew_values_.end());
}

void Baseband::set_wander(double amplitude_ps, double period_ps)
{
    wander_amplitude_ = amplitude_ps;
    wander_period_ = period_ps;
}

void Baseband::set_rate(double factor)
{
    rate_origin_ = nominal_time(bit_);
    rate_bit_ = bit_;
    bit_ps_ = kBitPs / factor;
}

double Baseband::nominal_time(uint64_t bit) const
{
    return rate_origin_ + (double(bit) - double(rate_bit_)) * bit_ps_;
}

// Centre of bit n, which is also a bb_clk edge
double Baseband::edge_time(uint64_t bit) const
{
    double nominal = nominal_time(bit);
    return nominal + wander_amplitude_ * std::sin(2 * M_PI * (nominal - origin_) / wander_period_);
}

void Baseband::start(uint64_t time)
{
    ++epoch_;
    origin_ = double(time) + kBitPs;
    rate_origin_ = origin_;
    rate_bit_ = 0;
    bit_ = 0;
    running_ = true;
    stopping_ = false;
    uint64_t epoch = epoch_;
    double first = edge_time(0) - bit_ps_ / 2 + skew_values_.front();
    bench_.at(uint64_t(std::llround(first)), [this, epoch] { step(epoch); });
}

void Baseband::stop()
{
    stopping_ = true;
}

void Baseband::train(int groups)
{
    for (int n = 0; n < groups; ++n)
        queue_.push_back(Item{1, txc::Group()});
}

void Baseband::send(const std::vector<txc::Group>& groups)
{
    for (const txc::Group& group : groups)
        queue_.push_back(Item{0, group});
}

size_t Baseband::queued() const
{
    return queue_.size();
}

void Baseband::next_group()
{
    Sent sent{};
    sent.index = next_index_++;
    double frame = skew_[txc::kFrameLane];
    double centre = edge_time(bit_);
    sent.time = uint64_t(std::llround(centre - bit_ps_ / 2 + frame));
    sent.nominal = nominal_time(bit_) - bit_ps_ / 2 + frame;
    for (int c = 0; c < 4; ++c)
        sent.cycle_time[c] = uint64_t(std::llround(edge_time(bit_ + 4 * c) - bit_ps_ / 2 + frame));

    // Take the next item, or train when nothing is planned
    if (!queue_.empty()) {
        Item item = queue_.front();
        queue_.pop_front();
        sent.training = item.training != 0;
        sent.group = item.group;
    } else if (source_) {
        sent.group = source_();
    } else {
        sent.training = true;
    }

    // A training group carries the training word on every lane, which is
    // what the receiver passes on if it takes one as data
    if (sent.training) {
        uint64_t words[4];
        uint8_t frame[4];
        for (int c = 0; c < 4; ++c) {
            uint8_t nibble = (txc::kTrainingWord >> (12 - 4 * c)) & 0xF;
            words[c] = 0;
            for (int lane = 0; lane < txc::kDataLanes; ++lane)
                words[c] |= uint64_t(nibble) << (4 * lane);
            frame[c] = nibble;
        }
        sent.group = txc::cycle_words_to_group(words, frame);
    }
    sent.control = sent.training ? txc::kTrainingWord : txc::control_word(sent.group.payload);
    if (!sent.training && (sent.group.payload & 0xFF))
        ++woken_sent_;
    for (auto it = corruptions_.begin(); it != corruptions_.end();) {
        if (it->index == sent.index) {
            sent.control ^= it->mask;
            it = corruptions_.erase(it);
        } else {
            ++it;
        }
    }

    // Spread the group over the lanes, one 16-bit word per lane
    if (sent.training) {
        lane_word_.fill(txc::kTrainingWord);
    } else {
        uint64_t words[4];
        uint8_t frame[4];
        txc::group_to_cycle_words(sent.group, words, frame);
        for (int lane = 0; lane < txc::kLanes; ++lane) {
            uint16_t word = 0;
            for (int c = 0; c < 4; ++c)
                word = uint16_t(word << 4 | txc::lane_nibble(words[c], frame[c], lane));
            lane_word_[lane] = word;
        }
    }
    lane_word_[txc::kFrameLane] = sent.control;

    if (on_sent)
        on_sent(sent);
}

void Baseband::step(uint64_t epoch)
{
    if (epoch != epoch_)
        return;

    // Halt on a rising edge, so the clock rests low
    bool rising = (bit_ % 2) == 0;
    if (stopping_ && rising) {
        running_ = false;
        return;
    }
    if (bit_ % 16 == 0)
        next_group();

    // Each lane changes a half bit before the edge its bit is centred on
    unsigned position = 15 - unsigned(bit_ % 16);
    double change = edge_time(bit_) - bit_ps_ / 2;
    std::array<int, txc::kLanes> values;
    for (int lane = 0; lane < txc::kLanes; ++lane)
        values[lane] = (lane_word_[lane] >> position) & 1;

    for (int value : skew_values_) {
        auto apply = [this, values, value] {
            Vtop& pins = bench_.pins();
            for (int lane = 0; lane < txc::kLanes; ++lane) {
                if (skew_[lane] != value)
                    continue;
                if (lane == txc::kFrameLane) {
                    pins.bb_frame = values[lane];
                } else if (values[lane]) {
                    pins.bb_data = uint16_t(pins.bb_data | (1u << lane));
                } else {
                    pins.bb_data = uint16_t(pins.bb_data & ~(1u << lane));
                }
            }
        };
        uint64_t when = uint64_t(std::llround(change + value));
        if (when <= bench_.now())
            apply();
        else
            bench_.at(when, apply);
    }

    uint64_t edge = uint64_t(std::llround(edge_time(bit_)));
    int level = rising ? 1 : 0;
    bench_.at(edge, [this, level] { bench_.pins().bb_clk = level; });

    ++bit_;
    double next = edge_time(bit_) - bit_ps_ / 2 + skew_values_.front();
    bench_.at(uint64_t(std::llround(next)), [this, epoch] { step(epoch); });
}

}  // namespace tb
