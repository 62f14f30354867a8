// Branch thermal-memory model and corrector
#pragma once

#include <cstdint>

#include "txc/types.hpp"

namespace txc {

constexpr int kThermalPoles = 8;
constexpr int kStates = 10;
constexpr int kWeights = 10;
constexpr int kOffState = 8;
constexpr int kSettleState = 9;
constexpr uint64_t kStateMax = (uint64_t(1) << 40) - 1;
constexpr int32_t kBasisMax = (1 << 17) - 1;

// Index k = 0..9 stands for pole and state S1..S10. wi/wq[0] is w[0],
// [1..8] go with S1..S8 and [9] with the settle state S10.
struct BranchParams {
    uint32_t a[kStates] = {};
    uint32_t sh[kStates] = {};
    uint32_t q = 0;
    uint32_t ps = 0;
    int32_t wi[kWeights] = {};
    int32_t wq[kWeights] = {};
};

bool operator==(const BranchParams& a, const BranchParams& b);

// One step of state s towards target t with pole a / 2^(17 + sh)
uint64_t pole_step(uint64_t s, int32_t target, uint32_t a, uint32_t sh);

// Arithmetic helpers, exposed for the tests
int64_t shift_right_floor(int64_t v, unsigned sh);
int64_t saturate(int64_t v, int bits);
int32_t sign_extend(uint32_t v, int bits);

class BranchModel {
public:
    struct Out {
        Sample y;
        uint32_t basis[kStates];
        uint32_t u;
        int32_t ci, cq;
        bool saturated;
    };

    BranchModel();
    // A clk_bb reset: S9 at full scale (long off), every other state zero
    void reset();
    // Fields are cut to their register widths.
    void set_params(const BranchParams& params);
    const BranchParams& params() const { return params_; }

    Out step(Sample x, bool on, bool permit);

    uint64_t state(int k) const { return state_[k]; }
    void set_state(int k, uint64_t v) { state_[k] = v & kStateMax; }
    bool last_on() const { return last_on_; }
    void set_last_on(bool on) { last_on_ = on; }

private:
    BranchParams params_;
    uint64_t state_[kStates] = {};
    bool last_on_ = false;
};

}  // namespace txc
