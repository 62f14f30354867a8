// LMS adaptation engine
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "align.hpp"
#include "capture.hpp"
#include "txc/banks.hpp"
#include "txc/branch.hpp"

namespace txc {

struct LmsConfig {
    uint32_t target_gain = 0;             // Gt, 18 bits unsigned, 20 fraction bits
    uint32_t power_threshold = 1u << 22;  // least |t|^2 of a sample that is used
    int decimation = 2;                   // every 2^decimation-th sample is accumulated
    int forget_shift = 4;                 // sums keep 1 - 2^-forget_shift between captures
    int ridge_shift = 12;                 // ridge is the normalised R[0][0] >> ridge_shift
    int sweeps = 32;                      // Gauss-Seidel sweeps a fit
    int relaxation_shift = 0;             // step factor 2 - 2^-relaxation_shift
    int min_samples = 128;
    int32_t limit_w0 = 98304;   // largest |part| of w[0], 1.5
    int32_t limit_wk = 98304;   // largest |part| of w[1] to w[9]
    int residual_shift = 2;     // capture error must be under target energy / 2^residual_shift
    int position_shift = 2;     // a new position moves the branch position by 2^-position_shift
    bool track_located = true;  // a located branch is accumulated at its position in one replay
    int tracked_length = 2048;  // reference samples that a tracked fit replays, held to 512 to 4096
};

enum class FitStatus { Ok, BankMixed, NoLag, FewSamples, OutOfRange, PoorFit, WriteRefused, Dropped };
constexpr int kFitStatuses = 8;

const char* fit_status_name(FitStatus status);

// Normal equations and observation position of one branch, kept between
// captures
struct NormalSums {
    int64_t matrix[kWeights][kWeights] = {};
    int64_t vector_i[kWeights] = {};
    int64_t vector_q[kWeights] = {};
    int captures = 0;
    int position = 0;  // 1/128 sample
    bool located = false;
};

struct FitResult {
    FitStatus status = FitStatus::NoLag;
    int branch = 0;
    uint8_t commits = 0;  // host commits of the branch when the capture was taken
    Alignment alignment;  // of this capture alone
    int position = 0;     // branch position the fit interpolated at
    int used = 0;             // samples accumulated from this capture
    int64_t error = 0;        // |c ya - d|^2 with the weights in use
    int64_t target_energy = 0;  // |d|^2
    bool tracked = false;     // accumulated at the branch position
    bool retried = false;     // tracked again one sample on, after a poor fit
    BranchParams params;      // captured set with the new weights
};

// Intermediate values of one solve, for the RTL harness
struct SolveTrace {
    int exponent = 0;
    int64_t ridge = 0;
    int64_t pivot = 0;
    int64_t ratio[kWeights] = {};
    int64_t reduced[kWeights][kWeights] = {};
    int64_t reduced_i[kWeights] = {}, reduced_q[kWeights] = {};
    int shift[kWeights] = {};
    int64_t inverse[kWeights] = {};
    int64_t weight_i[kWeights] = {}, weight_q[kWeights] = {};  // before rounding
};

// Replay of the branch model over a capture
struct Replay {
    std::vector<Sample> sent;
    std::vector<std::array<uint32_t, kStates>> basis;
    std::vector<int32_t> ci, cq;
};

class LmsEngine {
public:
    // Gauss-Seidel weights carry this many bits below the 18-bit weight
    static constexpr int kWeightFraction = 8;

    explicit LmsEngine(const LmsConfig& config) : config_(config) {}
    const LmsConfig& config() const { return config_; }

    static Replay replay(const Capture& capture);

    // Adds the capture to its branch's sums and solves them
    FitResult fit(const Capture& capture);

    // A fit as the engine runs it: take the buffer, then finish. A clear of
    // the branch in between drops the fit, whatever step it has reached.
    void take(const Capture& capture);
    bool fitting() const { return in_flight_; }
    FitResult finish();

    // Sums, count and position to zero. A fit of the branch in flight ends
    // as dropped, and the caller drops a waiting buffer of the branch.
    void clear(int branch);
    static FitResult drop(const Capture& capture);
    const NormalSums& sums(int branch) const { return sums_[branch & 7]; }

    // Writes the poles, q, ps and new weights to the writable bank and
    // commits it. Refused when the host has committed the branch since the
    // capture, or when the bank is not free for the engine.
    static FitStatus write(ParamBanks& banks, const FitResult& fit, uint8_t host_commits);
    // The same without the commit count check, for callers that keep no count
    static bool write(ParamBanks& banks, const BranchParams& params);

    // clk_lms cycles for one fit, used to time the commit. A tracked fit is
    // one of a located branch with track_located set, and a retried one is
    // accumulated and refined a second time.
    int64_t cycles(bool tracked = false, bool retried = false) const;

    // floor(2^35 / mantissa) for an 18-bit mantissa with its top bit set,
    // held to 18 bits
    static uint32_t reciprocal(uint32_t mantissa);

    // Basis k of a replayed sample: 2^17, s[1] to s[8], s[10]
    static int64_t basis(const std::array<uint32_t, kStates>& s, int k);

    // Solves the sums, starting from and pulled towards the weights in
    // params. False, with params untouched, when R[0][0] is zero.
    bool solve(const NormalSums& sums, BranchParams& params, SolveTrace* trace = nullptr) const;

    // Every weight part within its limit register
    bool in_range(const BranchParams& params) const;

    // Branch position after a capture at position, with whole-sample jumps
    // carried first
    int locate(const NormalSums& sums, int position) const;

    // Reference samples of a tracked fit
    int tracked_length() const;

private:
    void accumulate(const Capture& capture, const Replay& replayed, const Alignment& alignment,
                    int length, NormalSums& added, FitResult& result) const;
    void track(const Capture& capture, const Replay& replayed, int position, NormalSums& added,
               FitResult& result, uint32_t* magnitudes) const;

    LmsConfig config_;
    NormalSums sums_[kBranches];
    Capture pending_;
    bool in_flight_ = false;
    bool dropped_ = false;
};

}  // namespace txc
