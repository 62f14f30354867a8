// Link format tests
#include "harness.hpp"
#include "txc/link.hpp"
#include "txc/traffic.hpp"

using namespace txc;

namespace {

std::vector<uint8_t> frame_bits(const std::vector<uint16_t>& words)
{
    std::vector<uint8_t> bits;
    for (uint16_t cw : words)
        for (int bit = 15; bit >= 0; --bit)
            bits.push_back((cw >> bit) & 1);
    return bits;
}

Group random_group(Random& random, uint16_t payload)
{
    Group group;
    group.payload = payload;
    for (int b = 0; b < kBranches; ++b)
        group.s[b] = Sample{int16_t(random.next()), int16_t(random.next())};
    return group;
}

}  // namespace

TEST(control_word_layout)
{
    CHECK_EQ(control_word(0x000), 0xF000);
    CHECK_EQ(control_word(0x1FF), 0xF777);
    CHECK_EQ(control_word(0x0A5), 0xF245);
    CHECK_EQ(control_word(0x100), 0xF400);

    for (uint16_t p = 0; p < 512; ++p) {
        uint16_t cw = control_word(p);
        CHECK_EQ(cw >> 12, 0xF);
        CHECK_EQ(cw & 0x888, 0);
        CHECK_EQ((cw >> 8) & 7, p >> 6);
        CHECK_EQ((cw >> 4) & 7, (p >> 3) & 7);
        CHECK_EQ(cw & 7, p & 7);
        CHECK_EQ(payload_of(cw), p);
        CHECK(control_word_fixed_ok(cw));

        // Flip each of the seven fixed bits
        for (int bit : {15, 14, 13, 12, 11, 7, 3})
            CHECK(!control_word_fixed_ok(uint16_t(cw ^ (1u << bit))));
    }
}

TEST(sync_unique_over_word_pairs)
{
    // Every 5-bit window lies inside some pair of consecutive words, so all
    // pairs cover every stream.
    long matches = 0;
    for (uint16_t first = 0; first < 512; ++first) {
        uint32_t high = uint32_t(control_word(first)) << 16;
        for (uint16_t second = 0; second < 512; ++second) {
            uint32_t stream = high | control_word(second);
            for (int start = 0; start <= 27; ++start) {
                uint32_t window = (stream >> (27 - start)) & 0x1F;
                bool at_sync = start == 0 || start == 16;
                if ((window == 0x1E) != at_sync)
                    CHECK(false);
                matches += window == 0x1E;
            }
        }
    }
    CHECK_EQ(matches, 2L * 512 * 512);
}

TEST(sync_finds_group_under_every_shift)
{
    Random random(7);
    std::vector<Group> groups;
    for (int n = 0; n < 300; ++n)
        groups.push_back(random_group(random, uint16_t(random.next() & 0x1FF)));
    LaneStreams lanes = serialize_groups(groups);

    // Drop 0 to 63 bits (every bit and cycle shift), then lock and compare
    for (size_t shift = 0; shift < 64; ++shift) {
        LaneStreams shifted;
        for (int lane = 0; lane < kLanes; ++lane)
            shifted[lane].assign(lanes[lane].begin() + long(shift), lanes[lane].end());

        long position = find_sync(shifted[kFrameLane], 0);
        CHECK_EQ((size_t(position) + shift) % 16, 0u);
        for (long next = position; next >= 0; next = find_sync(shifted[kFrameLane], size_t(next) + 1))
            CHECK_EQ((size_t(next) - size_t(position)) % 16, 0u);

        std::vector<Group> decoded = deserialize_groups(shifted, size_t(position));
        size_t skipped = (size_t(position) + shift) / 16;
        CHECK_EQ(decoded.size(), groups.size() - skipped);
        for (size_t n = 0; n < decoded.size(); ++n)
            CHECK(decoded[n] == groups[n + skipped]);
    }
}

TEST(sync_unique_all_payloads_in_streams)
{
    // Each payload after itself and after random payloads
    Random random(11);
    std::vector<uint16_t> words;
    for (uint16_t p = 0; p < 512; ++p) {
        words.push_back(control_word(p));
        words.push_back(control_word(p));
        words.push_back(control_word(uint16_t(random.next() & 0x1FF)));
    }
    std::vector<uint8_t> bits = frame_bits(words);
    size_t count = 0;
    for (long at = find_sync(bits, 0); at >= 0; at = find_sync(bits, size_t(at) + 1)) {
        CHECK_EQ(at % 16, 0);
        ++count;
    }
    CHECK_EQ(count, words.size());
}

TEST(training_word)
{
    CHECK_EQ(kTrainingWord, 0xF400);
    CHECK_EQ(control_word(kStartFlag), kTrainingWord);
    CHECK_EQ(payload_of(kTrainingWord), kStartFlag);

    // A training group puts the word on all 17 lanes
    uint64_t words[4] = {0xFFFFFFFFFFFFFFFFull, 0x4444444444444444ull, 0, 0};
    uint8_t frame[4] = {0xF, 0x4, 0x0, 0x0};
    Group training = cycle_words_to_group(words, frame);
    CHECK_EQ(training.payload, kStartFlag);
    LaneStreams lanes = serialize_groups({training, training, training});
    for (int lane = 0; lane < kLanes; ++lane) {
        CHECK_EQ(find_sync(lanes[lane], 0), 0);
        CHECK_EQ(find_sync(lanes[lane], 1), 16);
        CHECK_EQ(find_sync(lanes[lane], 17), 32);
    }

    // Traffic never sets the start flag in two consecutive groups
    TrafficGen traffic(3);
    bool previous = false;
    for (int n = 0; n < 20000; ++n) {
        bool start = traffic.next().payload & kStartFlag;
        CHECK(!(start && previous));
        previous = start;
    }
}

TEST(training_group_told_from_empty_start)
{
    // Both carry the training word on the frame lane
    uint64_t words[4] = {0xFFFFFFFFFFFFFFFFull, 0x4444444444444444ull, 0, 0};
    uint8_t frame[4] = {0xF, 0x4, 0x0, 0x0};
    Group training = cycle_words_to_group(words, frame);
    CHECK_EQ(control_word(training.payload), kTrainingWord);
    CHECK(is_training_group(training, kTrainingWord));

    // An empty symbol start has zero samples on every data lane
    Group empty;
    empty.payload = kStartFlag;
    CHECK_EQ(control_word(empty.payload), kTrainingWord);
    CHECK(!is_training_group(empty, kTrainingWord));

    // One data lane with the training nibbles is enough
    uint64_t one_lane[4] = {0xF, 0x4, 0, 0};
    Group partial = cycle_words_to_group(one_lane, frame);
    CHECK(is_training_group(partial, kTrainingWord));

    // Any other control word is never training
    CHECK(!is_training_group(training, control_word(0)));
}

TEST(lane_mapping)
{
    Group group;
    for (int b = 0; b < kBranches; ++b)
        group.s[b] = Sample{int16_t(0x1000 * b + 0x123), int16_t(-0x100 * b - 7)};
    group.payload = 0x0A5;

    uint64_t words[4];
    uint8_t frame[4];
    group_to_cycle_words(group, words, frame);
    for (int c = 0; c < 4; ++c) {
        CHECK_EQ(words[c] & 0xFFFF, uint16_t(group.s[2 * c].i));
        CHECK_EQ((words[c] >> 16) & 0xFFFF, uint16_t(group.s[2 * c].q));
        CHECK_EQ((words[c] >> 32) & 0xFFFF, uint16_t(group.s[2 * c + 1].i));
        CHECK_EQ((words[c] >> 48) & 0xFFFF, uint16_t(group.s[2 * c + 1].q));
    }
    CHECK_EQ(frame[0], 0xF);
    CHECK_EQ(frame[1], 0x2);
    CHECK_EQ(frame[2], 0x4);
    CHECK_EQ(frame[3], 0x5);
    CHECK(cycle_words_to_group(words, frame) == group);

    // Lane bits are nibble MSB first: branch 0 I = 0x0123 in cycle 0
    LaneStreams lanes = serialize_groups({group});
    const uint8_t lane0[4] = {0, 0, 1, 1};  // nibble 3
    const uint8_t lane1[4] = {0, 0, 1, 0};  // nibble 2
    const uint8_t lane2[4] = {0, 0, 0, 1};  // nibble 1
    for (int bit = 0; bit < 4; ++bit) {
        CHECK_EQ(lanes[0][bit], lane0[bit]);
        CHECK_EQ(lanes[1][bit], lane1[bit]);
        CHECK_EQ(lanes[2][bit], lane2[bit]);
        CHECK_EQ(lanes[3][bit], 0);
    }
    CHECK_EQ(lanes[kFrameLane].size(), 16u);
    for (int bit = 0; bit < 16; ++bit)
        CHECK_EQ(lanes[kFrameLane][size_t(bit)], (0xF245 >> (15 - bit)) & 1);

    // Bit-level round trip of random groups
    Random random(5);
    std::vector<Group> groups;
    for (int n = 0; n < 200; ++n)
        groups.push_back(random_group(random, uint16_t(random.next() & 0x1FF)));
    std::vector<Group> decoded = deserialize_groups(serialize_groups(groups), 0);
    CHECK_EQ(decoded.size(), groups.size());
    for (size_t n = 0; n < groups.size() && n < decoded.size(); ++n)
        CHECK(decoded[n] == groups[n]);
}

TEST(control_decoder)
{
    ControlDecoder decoder;
    ControlDecoder::Out out = decoder.step(control_word(0x103));
    CHECK(out.good && out.start && out.mask == 0x03);
    out = decoder.step(control_word(0x003));
    CHECK(out.good && !out.start && out.mask == 0x03);

    // A changed mask without start is bad and keeps the previous mask
    out = decoder.step(control_word(0x007));
    CHECK(!out.good && !out.start && out.mask == 0x03 && !out.framing_loss);
    out = decoder.step(control_word(0x003));
    CHECK(out.good && !out.framing_loss);

    // A broken fixed bit hides the start flag
    out = decoder.step(uint16_t(control_word(0x1F0) ^ 0x0800));
    CHECK(!out.good && !out.start && out.mask == 0x03);

    // Two bad words in a row are framing loss
    out = decoder.step(uint16_t(control_word(0x003) ^ 0x1000));
    CHECK(!out.good && out.framing_loss);
}
