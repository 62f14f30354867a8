// Link formats
#include "txc/link.hpp"

namespace txc {

bool operator==(const Group& a, const Group& b)
{
    if (a.payload != b.payload)
        return false;
    for (int b2 = 0; b2 < kBranches; ++b2)
        if (a.s[b2] != b.s[b2])
            return false;
    return true;
}

uint16_t control_word(uint16_t payload9)
{
    uint16_t p = payload9 & 0x1FF;
    return static_cast<uint16_t>(0xF000 | ((p >> 6) & 7) << 8 | ((p >> 3) & 7) << 4 | (p & 7));
}

bool is_training_group(const Group& group, uint16_t control)
{
    if (control != kTrainingWord)
        return false;
    uint64_t words[4];
    uint8_t frame[4];
    group_to_cycle_words(group, words, frame);
    for (int lane = 0; lane < kDataLanes; ++lane) {
        bool training = true;
        for (int c = 0; c < kCyclesPerGroup - 1; ++c)
            training = training && lane_nibble(words[c], frame[c], lane) == ((kTrainingWord >> (12 - 4 * c)) & 0xF);
        if (training)
            return true;
    }
    return false;
}

bool control_word_fixed_ok(uint16_t cw)
{
    return (cw & 0xF888) == 0xF000;
}

uint16_t payload_of(uint16_t cw)
{
    return static_cast<uint16_t>(((cw >> 8) & 7) << 6 | ((cw >> 4) & 7) << 3 | (cw & 7));
}

void group_to_cycle_words(const Group& group, uint64_t words[4], uint8_t frame_nibbles[4])
{
    uint16_t cw = control_word(group.payload);
    for (int c = 0; c < kCyclesPerGroup; ++c) {
        const Sample& even = group.s[2 * c];
        const Sample& odd = group.s[2 * c + 1];
        words[c] = uint64_t(uint16_t(even.i)) | uint64_t(uint16_t(even.q)) << 16 |
                   uint64_t(uint16_t(odd.i)) << 32 | uint64_t(uint16_t(odd.q)) << 48;
        frame_nibbles[c] = (cw >> (12 - 4 * c)) & 0xF;
    }
}

Group cycle_words_to_group(const uint64_t words[4], const uint8_t frame_nibbles[4])
{
    Group group;
    uint16_t cw = 0;
    for (int c = 0; c < kCyclesPerGroup; ++c) {
        uint64_t w = words[c];
        group.s[2 * c].i = static_cast<int16_t>(w & 0xFFFF);
        group.s[2 * c].q = static_cast<int16_t>((w >> 16) & 0xFFFF);
        group.s[2 * c + 1].i = static_cast<int16_t>((w >> 32) & 0xFFFF);
        group.s[2 * c + 1].q = static_cast<int16_t>((w >> 48) & 0xFFFF);
        cw = static_cast<uint16_t>(cw << 4 | (frame_nibbles[c] & 0xF));
    }
    group.payload = payload_of(cw);
    return group;
}

uint8_t lane_nibble(uint64_t word, uint8_t frame_nibble, int lane)
{
    if (lane == kFrameLane)
        return frame_nibble & 0xF;
    return (word >> (4 * lane)) & 0xF;
}

void lane_nibbles_to_word(const uint8_t nibbles[kLanes], uint64_t& word, uint8_t& frame_nibble)
{
    word = 0;
    for (int lane = 0; lane < kDataLanes; ++lane)
        word |= uint64_t(nibbles[lane] & 0xF) << (4 * lane);
    frame_nibble = nibbles[kFrameLane] & 0xF;
}

LaneStreams serialize_groups(const std::vector<Group>& groups)
{
    LaneStreams lanes;
    for (const Group& group : groups) {
        uint64_t words[4];
        uint8_t frame[4];
        group_to_cycle_words(group, words, frame);
        for (int c = 0; c < kCyclesPerGroup; ++c)
            for (int lane = 0; lane < kLanes; ++lane) {
                uint8_t nibble = lane_nibble(words[c], frame[c], lane);
                for (int bit = 3; bit >= 0; --bit)
                    lanes[lane].push_back((nibble >> bit) & 1);
            }
    }
    return lanes;
}

std::vector<Group> deserialize_groups(const LaneStreams& lanes, size_t first_bit)
{
    std::vector<Group> groups;
    size_t length = lanes[0].size();
    for (const auto& lane : lanes)
        if (lane.size() < length)
            length = lane.size();

    for (size_t pos = first_bit; pos + 16 <= length; pos += 16) {
        uint64_t words[4];
        uint8_t frame[4];
        for (int c = 0; c < kCyclesPerGroup; ++c) {
            uint8_t nibbles[kLanes];
            for (int lane = 0; lane < kLanes; ++lane) {
                uint8_t nibble = 0;
                for (int bit = 0; bit < 4; ++bit)
                    nibble = static_cast<uint8_t>(nibble << 1 | lanes[lane][pos + 4 * c + bit]);
                nibbles[lane] = nibble;
            }
            lane_nibbles_to_word(nibbles, words[c], frame[c]);
        }
        groups.push_back(cycle_words_to_group(words, frame));
    }
    return groups;
}

long find_sync(const std::vector<uint8_t>& bits, size_t from)
{
    for (size_t i = from; i + 5 <= bits.size(); ++i)
        if (bits[i] && bits[i + 1] && bits[i + 2] && bits[i + 3] && !bits[i + 4])
            return static_cast<long>(i);
    return -1;
}

void ControlDecoder::reset()
{
    have_previous_ = false;
    mask_ = 0;
    bad_run_ = 0;
}

ControlDecoder::Out ControlDecoder::step(uint16_t cw)
{
    Out out{};
    uint16_t p = payload_of(cw);
    bool start = p & kStartFlag;
    uint8_t mask = p & 0xFF;

    // Check fixed bits and mask continuity
    out.good = control_word_fixed_ok(cw) && (start || !have_previous_ || mask == mask_);
    if (out.good) {
        bad_run_ = 0;
        have_previous_ = true;
        mask_ = mask;
        out.start = start;
    } else {
        ++bad_run_;
    }
    out.mask = mask_;

    // Two bad words in a row restart the lock
    if (bad_run_ >= 2) {
        out.framing_loss = true;
        reset();
    }
    return out;
}

}  // namespace txc
