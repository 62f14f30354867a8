// Observation capture
#pragma once

#include <cstdint>
#include <vector>

#include "txc/banks.hpp"
#include "txc/branch.hpp"
#include "txc/types.hpp"

namespace txc {

struct CaptureSetup {
    int branch = 0;
    int wake_number = 1;  // 1 is the first wake after arming
    int offset = 0;       // samples from the wake to the first reference sample
    int pre_delay = 8;    // samples from the reference window to the observation window
    int sequence = 0;     // captures the schedule started before this one
};

struct ReferenceWord {
    Sample x;
    bool on = false;
    bool woken = false;
    bool start = false;
    uint8_t bank = 0;
};

struct Capture {
    static constexpr int kLength = 4096;
    static constexpr int kMetaWords = 80;

    int branch = 0;
    BranchParams params;
    uint32_t words[ParamBanks::kWords] = {};  // the whole active bank
    uint64_t state[kStates] = {};
    bool last_on = false;
    int pre_delay = 0;
    int64_t first_sample = 0;
    uint8_t commits = 0;  // host commits of the branch at the first reference sample
    int wake_number = 0;
    int offset = 0;
    int sequence = 0;
    std::vector<ReferenceWord> reference;
    std::vector<Sample> observation;
};

// Buffer words as the capture RAMs hold them
uint64_t reference_word(const ReferenceWord& word);
uint32_t observation_word(Sample y);
uint64_t meta_word(const Capture& capture, int address);

class CaptureUnit {
public:
    enum class Phase { Idle, Armed, Delay, Filling, Full };

    CaptureUnit() { reset(); }
    void reset();

    void arm(const CaptureSetup& setup);
    // Drops an armed or filling capture
    void cancel();
    Phase phase() const { return phase_; }

    // Reference side, once per sample of the branch and before its model
    // step. words is the active bank when the caller keeps one; without it
    // the copy holds the listed words of the model's set only.
    void reference(const BranchModel& model, int active_bank, Sample x, bool on, bool woken,
                   bool start, uint8_t commits = 0, const uint32_t* words = nullptr);
    // Observation side, once per sample after reference()
    void observe(Sample y);

    // True from the first reference sample to the last observation sample.
    // A bank swap on the branch is held off for that time.
    bool filling() const { return phase_ == Phase::Filling; }
    bool full() const { return phase_ == Phase::Full; }

    // Hands the full capture over and frees the unit
    Capture take();

private:
    Phase phase_ = Phase::Idle;
    CaptureSetup setup_;
    bool last_on_ = false;
    int wakes_ = 0;
    int countdown_ = 0;
    int64_t time_ = 0;
    int64_t first_ = 0;
    int reference_count_ = 0;
    int observation_count_ = 0;
    Capture capture_;
};

}  // namespace txc
