// Observation capture
#include "capture.hpp"

#include <cstddef>

namespace txc {

uint64_t reference_word(const ReferenceWord& word)
{
    return uint64_t(uint16_t(word.x.i)) | uint64_t(uint16_t(word.x.q)) << 16 |
           uint64_t(word.on) << 32 | uint64_t(word.woken) << 33 | uint64_t(word.start) << 34 |
           uint64_t(word.bank & 1) << 35;
}

uint32_t observation_word(Sample y)
{
    return uint32_t(y.i & 0xFFF) << 12 | uint32_t(y.q & 0xFFF);
}

uint64_t meta_word(const Capture& capture, int address)
{
    if (address >= 0 && address < ParamBanks::kWords)
        return capture.words[address] & ParamBanks::kWordMask;
    if (address >= 64 && address < 64 + kStates)
        return capture.state[address - 64] & kStateMax;
    switch (address) {
    case 74: return capture.last_on;
    case 75: return uint64_t(capture.branch & 7);
    case 76: return capture.commits;
    case 77: return uint64_t(capture.wake_number & 0xFFFF);
    case 78: return uint64_t(capture.offset & 0xFFFF);
    case 79: return uint64_t(capture.sequence & 0xFFFF);
    default: return 0;
    }
}

void CaptureUnit::reset()
{
    phase_ = Phase::Idle;
    last_on_ = false;
    wakes_ = 0;
    countdown_ = 0;
    time_ = 0;
    reference_count_ = 0;
    observation_count_ = 0;
}

void CaptureUnit::arm(const CaptureSetup& setup)
{
    setup_ = setup;
    phase_ = Phase::Armed;
    wakes_ = 0;
    reference_count_ = 0;
    observation_count_ = 0;
    capture_ = Capture();
    capture_.reference.resize(Capture::kLength);
    capture_.observation.resize(Capture::kLength);
    capture_.pre_delay = setup.pre_delay;
    capture_.branch = setup.branch;
    capture_.wake_number = setup.wake_number;
    capture_.offset = setup.offset;
    capture_.sequence = setup.sequence;
}

void CaptureUnit::cancel()
{
    phase_ = Phase::Idle;
    reference_count_ = 0;
    observation_count_ = 0;
}

void CaptureUnit::reference(const BranchModel& model, int active_bank, Sample x, bool on,
                            bool woken, bool start, uint8_t commits, const uint32_t* words)
{
    // Count wakes, then the offset after the chosen one
    bool wake = on && !last_on_;
    last_on_ = on;
    int64_t now = time_++;
    if (phase_ == Phase::Armed && wake && ++wakes_ == setup_.wake_number) {
        phase_ = Phase::Delay;
        countdown_ = setup_.offset;
    }
    if (phase_ == Phase::Delay) {
        if (countdown_ > 0) {
            --countdown_;
            return;
        }

        // Take the snapshot before the model steps the first sample
        phase_ = Phase::Filling;
        first_ = now;
        capture_.first_sample = now;
        capture_.params = model.params();
        if (words) {
            for (int w = 0; w < ParamBanks::kWords; ++w)
                capture_.words[w] = words[w] & ParamBanks::kWordMask;
        } else {
            ParamBanks::params_to_words(capture_.params, capture_.words);
        }
        for (int k = 0; k < kStates; ++k)
            capture_.state[k] = model.state(k);
        capture_.last_on = model.last_on();
        capture_.commits = commits;
    }
    if (phase_ != Phase::Filling || reference_count_ == Capture::kLength)
        return;

    ReferenceWord& word = capture_.reference[std::size_t(reference_count_++)];
    word.x = x;
    word.on = on;
    word.woken = woken;
    word.start = start;
    word.bank = uint8_t(active_bank);
}

void CaptureUnit::observe(Sample y)
{
    if (phase_ != Phase::Filling || time_ - 1 < first_ + setup_.pre_delay)
        return;
    capture_.observation[std::size_t(observation_count_++)] = y;
    if (observation_count_ == Capture::kLength)
        phase_ = Phase::Full;
}

Capture CaptureUnit::take()
{
    phase_ = Phase::Idle;
    return std::move(capture_);
}

}  // namespace txc
