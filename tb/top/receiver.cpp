// Converter link receiver and PA enable monitor
#include "receiver.hpp"

#include <cstdio>

#include "Vtop.h"

namespace tb {

namespace {
constexpr int kLockGroups = 4;
constexpr int kLossMisses = 2;

// Event times are rounded to whole picoseconds
constexpr int64_t kEdgeTolerance = 2;
}  // namespace

Receiver::Receiver(Bench& bench) : bench_(bench)
{
    debug_ = plusarg_flag("debug_receiver");
    bench_.on_eval([this] { watch(); });
}

uint64_t Receiver::last_data_high() const
{
    if (bench_.pins().conv_data != 0)
        return bench_.now();
    return data_high_;
}

uint64_t Receiver::last_enable_high() const
{
    return enables_ ? bench_.now() : enable_high_until_;
}

void Receiver::watch()
{
    Vtop& pins = bench_.pins();

    // Record every enable edge
    if (pins.pa_en != enables_) {
        if (pins.pa_en == 0)
            enable_high_until_ = bench_.now();
        edges_.push_back(Edge{bench_.now(), enables_, uint8_t(pins.pa_en), -1});
        enables_ = uint8_t(pins.pa_en);
    }

    // Sample each bit in the middle of its window, a quarter clock after the
    // edge. The frame lane has no output delay, so it leads the data lanes by
    // the enable advance and is sampled that much earlier.
    if (pins.conv_clk != clock_) {
        clock_ = pins.conv_clk;
        uint64_t edge_time = bench_.now();
        bool rising = clock_ != 0;
        uint64_t centre = edge_time + uint64_t(kBitPs / 2);
        bench_.at(centre - enable_advance_, [this] { frame_level_ = bench_.pins().conv_frame; });
        bench_.at(centre, [this, edge_time, rising] { sample(edge_time, rising); });
    }
}

void Receiver::sample(uint64_t edge_time, bool rising)
{
    Vtop& pins = bench_.pins();

    // A pause in conv_clk breaks the word, as it would in the converter
    if (!bits_.empty() && edge_time - bits_.back().time > uint64_t(3 * kBitPs)) {
        if (locked_ && on_lock_lost)
            on_lock_lost();
        locked_ = false;
        consecutive_ = 0;
        first_bit_ += bits_.size();
        bits_.clear();
    }
    Bit bit{edge_time, rising, uint16_t(pins.conv_data), frame_level_, uint8_t(pins.pa_en)};
    if (bit.data)
        data_high_ = edge_time;
    for (auto& listener : on_bit)
        listener(edge_time, bit.data);
    bits_.push_back(bit);
    uint64_t index = first_bit_ + bits_.size() - 1;

    // Place each enable edge against the converter bit launched with it
    while (!edges_.empty() && edges_.front().time <= edge_time) {
        Edge edge = edges_.front();
        edges_.pop_front();
        int64_t offset = int64_t(edge_time) - int64_t(edge.time + enable_advance_);
        if (offset >= -kEdgeTolerance && offset <= kEdgeTolerance && locked_)
            edge.position = int(((int64_t(index) - int64_t(group_start_)) % 4 + 4) % 4);
        if (on_enable_edge)
            on_enable_edge(edge);
    }

    frame_search();

    // Keep only what the next group needs
    uint64_t keep = locked_ ? group_start_ : first_bit_ + bits_.size() - 1;
    keep = keep >= 20 ? keep - 20 : 0;
    while (first_bit_ < keep && !bits_.empty()) {
        bits_.pop_front();
        ++first_bit_;
    }
}

void Receiver::frame_search()
{
    uint64_t last = first_bit_ + bits_.size() - 1;
    bool sync = false;
    uint64_t start = 0;
    if (bits_.size() >= 5) {
        size_t n = bits_.size();
        sync = bits_[n - 5].frame && bits_[n - 4].frame && bits_[n - 3].frame && bits_[n - 2].frame &&
               !bits_[n - 1].frame;
        start = last - 4;
    }

    if (locked_) {
        if (last == group_start_ + 4) {
            if (sync && start == group_start_) {
                misses_ = 0;
            } else if (++misses_ >= kLossMisses) {
                locked_ = false;
                consecutive_ = 0;
                if (on_lock_lost)
                    on_lock_lost();
                return;
            }
        }
        if (last == group_start_ + 15) {
            decode(group_start_);
            group_start_ += 16;
        }
        return;
    }

    // Lock once the pattern repeats every 16 bits
    if (!sync)
        return;
    if (consecutive_ > 0 && start == candidate_ + 16)
        ++consecutive_;
    else
        consecutive_ = 1;
    candidate_ = start;
    if (consecutive_ >= kLockGroups) {
        locked_ = true;
        misses_ = 0;
        group_start_ = start;
    }
}

void Receiver::decode(uint64_t first)
{
    size_t base = size_t(first - first_bit_);
    auto bit = [this, base](int k) -> const Bit& { return bits_[base + size_t(k)]; };
    Group group{};
    group.index = uint64_t(groups_++);
    group.time = bit(0).time;
    for (int c = 0; c < 4; ++c)
        group.cycle_time[c] = bit(4 * c).time;
    group.on_rising = true;
    group.data_zero = true;

    uint64_t words[4] = {0, 0, 0, 0};
    uint8_t frame[4] = {0, 0, 0, 0};
    for (int c = 0; c < 4; ++c) {
        if (!bit(4 * c).rising)
            group.on_rising = false;
        group.en[c] = bit(4 * c).en;
        uint8_t nibbles[txc::kLanes] = {};
        for (int b = 0; b < 4; ++b) {
            const Bit& sampled = bit(4 * c + b);
            if (sampled.data)
                group.data_zero = false;
            for (int lane = 0; lane < txc::kDataLanes; ++lane)
                nibbles[lane] = uint8_t(nibbles[lane] << 1 | ((sampled.data >> lane) & 1));
            nibbles[txc::kFrameLane] = uint8_t(nibbles[txc::kFrameLane] << 1 | sampled.frame);
        }
        txc::lane_nibbles_to_word(nibbles, words[c], frame[c]);
        group.control = uint16_t(group.control << 4 | frame[c]);
    }
    group.group = txc::cycle_words_to_group(words, frame);
    group.control_ok = txc::control_word_fixed_ok(group.control);
    if (!group.control_ok && debug_) {
        for (int k = -8; k < 24; ++k) {
            if (int64_t(base) + k < 0 || base + size_t(k) >= bits_.size())
                continue;
            const Bit& b = bits_[base + size_t(k)];
            std::printf("    bit %3d at %.3f ns %s frame %d\n", k, b.time / 1000.0, b.rising ? "rise" : "fall", b.frame);
        }
    }
    for (auto& listener : on_group)
        listener(group);
}

}  // namespace tb
