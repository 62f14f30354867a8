// Link formats
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

#include "txc/types.hpp"

namespace txc {

constexpr uint16_t kTrainingWord = 0xF400;
constexpr uint16_t kStartFlag = 0x100;

// Payload is the 9-bit P of the control word. On the baseband link P[8] is the
// symbol-start flag and P[7:0] the mask.
struct Group {
    Sample s[kBranches];
    uint16_t payload = 0;
};

bool operator==(const Group& a, const Group& b);
inline bool operator!=(const Group& a, const Group& b) { return !(a == b); }

uint16_t control_word(uint16_t payload9);
// A training group has the training word on the frame lane and its first
// three nibbles on at least one data lane. Any other group whose control word
// is 0xF400 is the start of an empty symbol.
bool is_training_group(const Group& group, uint16_t control);
bool control_word_fixed_ok(uint16_t cw);
uint16_t payload_of(uint16_t cw);

// Cycle words and frame nibbles
void group_to_cycle_words(const Group& group, uint64_t words[4], uint8_t frame_nibbles[4]);
Group cycle_words_to_group(const uint64_t words[4], const uint8_t frame_nibbles[4]);

// Lane nibbles, lane 16 is the frame lane
uint8_t lane_nibble(uint64_t word, uint8_t frame_nibble, int lane);
void lane_nibbles_to_word(const uint8_t nibbles[kLanes], uint64_t& word, uint8_t& frame_nibble);

// Bit streams, one per lane, one bit per entry, nibble MSB first
using LaneStreams = std::array<std::vector<uint8_t>, kLanes>;
LaneStreams serialize_groups(const std::vector<Group>& groups);
// Reads whole groups starting at bit first_bit of every lane.
std::vector<Group> deserialize_groups(const LaneStreams& lanes, size_t first_bit);
// Finds the first 11110 at or after from and returns the index of its first
// bit, which is CW[15] of a group, or -1.
long find_sync(const std::vector<uint8_t>& bits, size_t from);

// Receiver control-word decode, one word per group
class ControlDecoder {
public:
    struct Out {
        bool good;
        bool start;
        uint8_t mask;
        bool framing_loss;
    };

    void reset();
    Out step(uint16_t cw);

private:
    bool have_previous_ = false;
    uint8_t mask_ = 0;
    int bad_run_ = 0;
};

}  // namespace txc
