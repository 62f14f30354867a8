// Branch thermal-memory model and corrector
#include "txc/branch.hpp"

#include <algorithm>

namespace txc {

bool operator==(const BranchParams& a, const BranchParams& b)
{
    if (a.q != b.q || a.ps != b.ps)
        return false;
    for (int k = 0; k < kStates; ++k)
        if (a.a[k] != b.a[k] || a.sh[k] != b.sh[k])
            return false;
    for (int k = 0; k < kWeights; ++k)
        if (a.wi[k] != b.wi[k] || a.wq[k] != b.wq[k])
            return false;
    return true;
}

int64_t shift_right_floor(int64_t v, unsigned sh)
{
    // Spell out the floor so that no signed shift is left to the compiler.
    if (v >= 0)
        return v >> sh;
    return -((-v - 1) >> sh) - 1;
}

int64_t saturate(int64_t v, int bits)
{
    int64_t high = (int64_t(1) << (bits - 1)) - 1;
    int64_t low = -high - 1;
    return std::min(std::max(v, low), high);
}

uint64_t pole_step(uint64_t s, int32_t target, uint32_t a, uint32_t sh)
{
    int64_t e = int64_t(target) - int64_t(s >> 23);
    int64_t m = e * int64_t(a & 0x1FFFF);
    int64_t d = shift_right_floor(m * 64, sh & 31);
    int64_t next = int64_t(s) + d;
    if (next < 0)
        return 0;
    if (uint64_t(next) > kStateMax)
        return kStateMax;
    return uint64_t(next);
}

BranchModel::BranchModel()
{
    reset();
}

void BranchModel::reset()
{
    // S9 starts at full scale, as after a long time off
    for (uint64_t& s : state_)
        s = 0;
    state_[kOffState] = kStateMax;
    last_on_ = false;
}

int32_t sign_extend(uint32_t v, int bits)
{
    uint32_t mask = (1u << bits) - 1;
    uint32_t sign = 1u << (bits - 1);
    return int32_t((v & mask) ^ sign) - int32_t(sign);
}

void BranchModel::set_params(const BranchParams& params)
{
    // Cut every field to its register width
    params_.q = params.q & 0x1FFFF;
    params_.ps = params.ps & 31;
    for (int k = 0; k < kStates; ++k) {
        params_.a[k] = params.a[k] & 0x1FFFF;
        params_.sh[k] = params.sh[k] & 31;
    }
    for (int k = 0; k < kWeights; ++k) {
        params_.wi[k] = sign_extend(uint32_t(params.wi[k]), 18);
        params_.wq[k] = sign_extend(uint32_t(params.wq[k]), 18);
    }
}

BranchModel::Out BranchModel::step(Sample x, bool on, bool permit)
{
    Out out{};
    const BranchParams& p = params_;

    // Power and heating
    uint32_t power = uint32_t(int32_t(x.i) * x.i) + uint32_t(int32_t(x.q) * x.q);
    uint32_t u = 0;
    if (on)
        u = uint32_t(std::min<uint64_t>(uint64_t(p.q) + (power >> p.ps), kBasisMax));
    out.u = u;

    // Basis before the update
    for (int k = 0; k < kStates; ++k)
        out.basis[k] = uint32_t(state_[k] >> 23);

    // State update
    bool wake = on && !last_on_;
    uint64_t off_before = state_[kOffState];
    for (int k = 0; k < kThermalPoles; ++k)
        state_[k] = pole_step(state_[k], int32_t(u), p.a[k], p.sh[k]);

    if (on)
        state_[kOffState] = 0;
    else
        state_[kOffState] = pole_step(state_[kOffState], kBasisMax, p.a[kOffState], p.sh[kOffState]);

    if (wake)
        state_[kSettleState] = off_before;
    else if (on)
        state_[kSettleState] = pole_step(state_[kSettleState], 0, p.a[kSettleState], p.sh[kSettleState]);
    else
        state_[kSettleState] = 0;
    last_on_ = on;

    // Pre-gain
    int64_t sum_i = int64_t(p.wi[0]) << 17;
    int64_t sum_q = int64_t(p.wq[0]) << 17;
    for (int k = 1; k <= kThermalPoles; ++k) {
        sum_i += int64_t(p.wi[k]) * out.basis[k - 1];
        sum_q += int64_t(p.wq[k]) * out.basis[k - 1];
    }
    sum_i += int64_t(p.wi[kWeights - 1]) * out.basis[kSettleState];
    sum_q += int64_t(p.wq[kWeights - 1]) * out.basis[kSettleState];

    int64_t ci_wide = shift_right_floor(sum_i + (1 << 16), 17);
    int64_t cq_wide = shift_right_floor(sum_q + (1 << 16), 17);
    int64_t ci = saturate(ci_wide, 18);
    int64_t cq = saturate(cq_wide, 18);
    out.ci = int32_t(ci);
    out.cq = int32_t(cq);

    // Complex multiply, round and saturate
    int64_t ti = ci * x.i - cq * x.q;
    int64_t tq = ci * x.q + cq * x.i;
    int64_t yi_wide = shift_right_floor(ti + (1 << 15), 16);
    int64_t yq_wide = shift_right_floor(tq + (1 << 15), 16);
    int64_t yi = saturate(yi_wide, 16);
    int64_t yq = saturate(yq_wide, 16);

    if (permit) {
        out.y.i = int16_t(yi);
        out.y.q = int16_t(yq);
        out.saturated = ci != ci_wide || cq != cq_wide || yi != yi_wide || yq != yq_wide;
    }
    return out;
}

}  // namespace txc
