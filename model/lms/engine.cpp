// LMS adaptation engine
#include "engine.hpp"

#include <algorithm>
#include <cstdlib>

namespace txc {

namespace {

int bit_length(uint64_t v)
{
    int n = 0;
    while (v) {
        ++n;
        v >>= 1;
    }
    return n;
}

int64_t round_shift(int64_t v, int sh)
{
    if (sh <= 0)
        return v;
    return shift_right_floor(v + (int64_t(1) << (sh - 1)), unsigned(sh));
}

// Shift left by sh, or right with floor for a negative sh, held to bits
int64_t scale(int64_t v, int sh, int bits)
{
    if (sh < 0)
        return shift_right_floor(v, unsigned(-sh));
    int64_t high = (int64_t(1) << (bits - 1)) - 1;
    if (v > (high >> sh))
        return high;
    if (v < -(high >> sh) - 1)
        return -high - 1;
    return v * (int64_t(1) << sh);
}

// Quotient rounded half away from zero, for a positive divisor
int64_t divide_round(int64_t numerator, int64_t divisor)
{
    int64_t size = numerator < 0 ? -numerator : numerator;
    int64_t quotient = size / divisor;
    if (2 * (size % divisor) >= divisor)
        ++quotient;
    return numerator < 0 ? -quotient : quotient;
}

int64_t clamp(int64_t v, int64_t low, int64_t high)
{
    return std::min(std::max(v, low), high);
}

// Sums and products of the solve wrap modulo 2^64, as the 64-bit
// accumulators do
int64_t wrap_add(int64_t a, int64_t b)
{
    return int64_t(uint64_t(a) + uint64_t(b));
}

int64_t wrap_multiply(int64_t a, int64_t b)
{
    return int64_t(uint64_t(a) * uint64_t(b));
}

}  // namespace

const char* fit_status_name(FitStatus status)
{
    switch (status) {
    case FitStatus::Ok: return "ok";
    case FitStatus::BankMixed: return "bank mixed";
    case FitStatus::NoLag: return "no lag";
    case FitStatus::FewSamples: return "few samples";
    case FitStatus::OutOfRange: return "out of range";
    case FitStatus::PoorFit: return "poor fit";
    case FitStatus::WriteRefused: return "write refused";
    case FitStatus::Dropped: return "dropped";
    }
    return "?";
}

uint32_t LmsEngine::reciprocal(uint32_t mantissa)
{
    uint64_t q = (uint64_t(1) << 35) / mantissa;
    return uint32_t(std::min<uint64_t>(q, (1u << 18) - 1));
}

int64_t LmsEngine::basis(const std::array<uint32_t, kStates>& s, int k)
{
    if (k == 0)
        return int64_t(1) << 17;
    if (k <= kThermalPoles)
        return s[size_t(k - 1)];
    return s[kSettleState];
}

Replay LmsEngine::replay(const Capture& capture)
{
    BranchModel model;
    model.set_params(capture.params);
    for (int k = 0; k < kStates; ++k)
        model.set_state(k, capture.state[k]);
    model.set_last_on(capture.last_on);

    Replay result;
    size_t length = capture.reference.size();
    result.sent.resize(length);
    result.basis.resize(length);
    result.ci.resize(length);
    result.cq.resize(length);
    for (size_t n = 0; n < length; ++n) {
        const ReferenceWord& word = capture.reference[n];
        BranchModel::Out out = model.step(word.x, word.on, word.woken);
        result.sent[n] = out.y;
        result.ci[n] = out.ci;
        result.cq[n] = out.cq;
        for (int k = 0; k < kStates; ++k)
            result.basis[n][size_t(k)] = out.basis[k];
    }
    return result;
}

int64_t LmsEngine::cycles(bool tracked, bool retried) const
{
    // Front half as measured on the RTL at the reset settings: load, replay
    // at four cycles a sample, bank check, correlation, coarse fraction,
    // refinement, locate and checks. A tracked fit leaves out the alignment
    // replay, the whole-lag correlation and the coarse fraction.
    tracked = tracked && config_.track_located;
    int64_t front = tracked ? 45052 - 16146 - 16518 - 13 : 45052;

    // A shorter tracked fit reads fewer samples at each refinement position
    int64_t length = tracked ? tracked_length() : Capture::kLength;
    front -= 3 * (Capture::kLength - length);

    // Accumulation, fitted to the measured 23,892, 42,603 and 79,029 cycles
    // at dec 2, 1 and 0 (within 1.3 percent), with its fixed part scaled by
    // the replayed length, which puts tracked fits of 2,048 samples within 2
    // percent of the RTL
    int64_t slots = length >> config_.decimation;
    int64_t accumulate = 5183 * length / Capture::kLength + slots * 1827 / 100;

    // Fold, solve and bank write as measured on the RTL, 26 cycles a sweep row
    int64_t back = 1616 + int64_t(config_.sweeps) * (kWeights - 1) * 26;

    // A retry replays and refines again
    if (tracked && retried)
        front += accumulate + 12196 - 3 * (Capture::kLength - length);

    return front + accumulate + back;
}

int LmsEngine::tracked_length() const
{
    return std::min(std::max(config_.tracked_length, 512), Capture::kLength);
}

int LmsEngine::locate(const NormalSums& sums, int position) const
{
    if (!sums.located)
        return position;

    // Carry whole samples of window jitter into the branch position
    int difference = position - sums.position;
    int size = std::abs(difference);
    int jump = ((size + 64) >> 7) << 7;
    int base = sums.position + (difference < 0 ? -jump : jump);

    int move = position - base + ((1 << config_.position_shift) >> 1);
    return base + int(shift_right_floor(move, unsigned(config_.position_shift)));
}

void LmsEngine::clear(int branch)
{
    sums_[branch & 7] = NormalSums();
    if (in_flight_ && (pending_.branch & 7) == (branch & 7))
        dropped_ = true;
}

FitResult LmsEngine::drop(const Capture& capture)
{
    FitResult result;
    result.status = FitStatus::Dropped;
    result.branch = capture.branch & 7;
    result.commits = capture.commits;
    result.params = capture.params;
    return result;
}

void LmsEngine::take(const Capture& capture)
{
    pending_ = capture;
    in_flight_ = true;
    dropped_ = false;
}

FitResult LmsEngine::finish()
{
    in_flight_ = false;
    if (dropped_)
        return drop(pending_);
    return fit(pending_);
}

void LmsEngine::accumulate(const Capture& capture, const Replay& replayed, const Alignment& alignment,
                           int length, NormalSums& added, FitResult& result) const
{
    int first = alignment.lag < 5 ? 5 - alignment.lag : 0;
    int last = length - 7 - alignment.lag;
    int stride = 1 << config_.decimation;
    for (int n = 0; n <= last; n += stride) {
        if (n < first)
            continue;
        const Sample& t = replayed.sent[size_t(n)];
        uint32_t power = uint32_t(int32_t(t.i) * t.i) + uint32_t(int32_t(t.q) * t.q);
        if (!capture.reference[size_t(n)].on || power < config_.power_threshold)
            continue;
        ++result.used;

        Sample y = aligned_sample(capture.observation, alignment, n);
        int64_t y_power = int64_t(y.i) * y.i + int64_t(y.q) * y.q;
        int64_t power_term = std::min<int64_t>(y_power >> 10, (1 << 18) - 1);

        // Real matrix: phi[j] phi[k] |ya|^2
        int64_t phi[kWeights], weighted[kWeights];
        for (int k = 0; k < kWeights; ++k) {
            phi[k] = basis(replayed.basis[size_t(n)], k);
            weighted[k] = (phi[k] * power_term + (1 << 16)) >> 17;
        }
        for (int j = 0; j < kWeights; ++j)
            for (int k = j; k < kWeights; ++k)
                added.matrix[j][k] += phi[j] * weighted[k];

        // Complex vector: phi[j] conj(ya) d, with d = Gt t
        int64_t d_i = round_shift(int64_t(config_.target_gain) * t.i, 18);
        int64_t d_q = round_shift(int64_t(config_.target_gain) * t.q, 18);
        int64_t v_i = saturate(round_shift(y.i * d_i + y.q * d_q, 10), 18);
        int64_t v_q = saturate(round_shift(y.i * d_q - y.q * d_i, 10), 18);
        for (int j = 0; j < kWeights; ++j) {
            added.vector_i[j] += phi[j] * v_i;
            added.vector_q[j] += phi[j] * v_q;
        }

        // Error of the pre-gain in use
        int32_t c_i = replayed.ci[size_t(n)], c_q = replayed.cq[size_t(n)];
        int64_t e_i = round_shift(c_i * int64_t(y.i) - c_q * int64_t(y.q), 16) - d_i;
        int64_t e_q = round_shift(c_i * int64_t(y.q) + c_q * int64_t(y.i), 16) - d_q;
        result.error += e_i * e_i + e_q * e_q;
        result.target_energy += d_i * d_i + d_q * d_q;
    }
}

// Accumulates at position, then refines around it
void LmsEngine::track(const Capture& capture, const Replay& replayed, int position, NormalSums& added,
                      FitResult& result, uint32_t* magnitudes) const
{
    int length = tracked_length();
    Alignment at;
    at.position = position;
    at.lag = position >> Alignment::kPhaseBits;
    at.phase = position & (Alignment::kPhases - 1);
    result.used = 0;
    result.error = 0;
    result.target_energy = 0;
    accumulate(capture, replayed, at, length, added, result);

    result.tracked = true;
    result.position = position;
    result.alignment = Alignment();
    result.alignment.position = refine(replayed.sent, capture.observation, position, magnitudes, length);
    result.alignment.coarse = position;
    result.alignment.peak = at.lag;
    result.alignment.lag = result.alignment.position >> Alignment::kPhaseBits;
    result.alignment.phase = result.alignment.position & (Alignment::kPhases - 1);
    result.alignment.valid = magnitudes[1] != 0;
}

FitResult LmsEngine::fit(const Capture& capture)
{
    FitResult result;
    result.params = capture.params;
    result.branch = capture.branch & 7;
    result.commits = capture.commits;

    // Every word that the fit replays must come from the bank the snapshot
    // was taken under
    NormalSums& sums = sums_[capture.branch & 7];
    bool tracked = config_.track_located && sums.located;
    size_t length = tracked ? size_t(tracked_length()) : capture.reference.size();
    for (size_t n = 0; n < length; ++n)
        if (capture.reference[n].bank != capture.reference[0].bank) {
            result.status = FitStatus::BankMixed;
            return result;
        }

    Replay replayed = replay(capture);
    Alignment alignment;
    NormalSums added;
    if (tracked) {
        uint32_t magnitudes[3] = {};
        track(capture, replayed, sums.position, added, result, magnitudes);

        // A window that opened one sample early or late fails the error
        // check, so track again one sample towards the larger side magnitude
        bool poor = result.used >= config_.min_samples &&
                    result.error > (result.target_energy >> config_.residual_shift);
        if (result.alignment.valid && poor) {
            int jump = magnitudes[0] > magnitudes[2] ? -Alignment::kPhases : Alignment::kPhases;
            added = NormalSums();
            track(capture, replayed, sums.position + jump, added, result, magnitudes);
            result.retried = true;
        }
        if (!result.alignment.valid) {
            result.status = FitStatus::NoLag;
            return result;
        }
        alignment.position = locate(sums, result.alignment.position);
        result.position = alignment.position;
    } else {
        result.alignment = align(replayed.sent, capture.observation);
        if (!result.alignment.valid) {
            result.status = FitStatus::NoLag;
            return result;
        }

        // Average the position over the branch's captures, because the path
        // delay is fixed and one capture alone scatters by up to 0.1 sample
        alignment = result.alignment;
        alignment.position = locate(sums, alignment.position);
        alignment.lag = alignment.position >> Alignment::kPhaseBits;
        alignment.phase = alignment.position & (Alignment::kPhases - 1);
        result.position = alignment.position;
        accumulate(capture, replayed, alignment, Capture::kLength, added, result);
    }

    if (result.used < config_.min_samples) {
        result.status = FitStatus::FewSamples;
        return result;
    }
    if (result.error > (result.target_energy >> config_.residual_shift)) {
        // A whole-sample jump of the window shows up here when the branch is
        // tracked, so the next capture searches every lag again
        if (tracked)
            sums.located = false;
        result.status = FitStatus::PoorFit;
        return result;
    }

    // Forget part of the old sums, then add the capture
    sums.position = alignment.position;
    sums.located = true;
    unsigned forget = unsigned(config_.forget_shift);
    auto fold = [forget](int64_t& sum, int64_t add) {
        sum = wrap_add(wrap_add(sum, -shift_right_floor(sum, forget)), add);
    };
    for (int j = 0; j < kWeights; ++j) {
        for (int k = j; k < kWeights; ++k) {
            fold(sums.matrix[j][k], added.matrix[j][k]);
            sums.matrix[k][j] = sums.matrix[j][k];
        }
        fold(sums.vector_i[j], added.vector_i[j]);
        fold(sums.vector_q[j], added.vector_q[j]);
    }
    ++sums.captures;

    // A capture without power leaves R[0][0] at zero, and nothing to solve
    if (!solve(sums, result.params)) {
        result.status = FitStatus::FewSamples;
        return result;
    }
    result.status = in_range(result.params) ? FitStatus::Ok : FitStatus::OutOfRange;
    return result;
}

bool LmsEngine::in_range(const BranchParams& params) const
{
    for (int k = 0; k < kWeights; ++k) {
        int32_t limit = k == 0 ? config_.limit_w0 : config_.limit_wk;
        if (std::abs(params.wi[k]) > limit || std::abs(params.wq[k]) > limit)
            return false;
    }
    return true;
}

bool LmsEngine::solve(const NormalSums& sums, BranchParams& params, SolveTrace* trace) const
{
    if (sums.matrix[0][0] <= 0)
        return false;

    // Normalise so that R[0][0], the largest entry, has 33 bits
    int exponent = bit_length(uint64_t(sums.matrix[0][0])) - 33;
    int64_t matrix[kWeights][kWeights], target_i[kWeights], target_q[kWeights];
    const int fraction = kWeightFraction;
    for (int j = 0; j < kWeights; ++j) {
        for (int k = 0; k < kWeights; ++k)
            matrix[j][k] = scale(sums.matrix[j][k], -exponent, 63);
        target_i[j] = scale(sums.vector_i[j], 16 + fraction - exponent, 63);
        target_q[j] = scale(sums.vector_q[j], 16 + fraction - exponent, 63);
    }

    // Ridge towards the weights in use
    int64_t ridge = matrix[0][0] >> config_.ridge_shift;
    int64_t start_i[kWeights], start_q[kWeights];
    for (int k = 0; k < kWeights; ++k) {
        start_i[k] = int64_t(params.wi[k]) << fraction;
        start_q[k] = int64_t(params.wq[k]) << fraction;
        matrix[k][k] += ridge;
        target_i[k] = wrap_add(target_i[k], ridge * start_i[k]);
        target_q[k] = wrap_add(target_q[k], ridge * start_q[k]);
    }

    // Eliminate w[0], which removes each basis' mean from the others. The
    // raw system has a condition number near 10^5 after diagonal scaling,
    // and the reduced one near 10^2, so the sweeps below converge.
    int64_t pivot = matrix[0][0];
    int64_t ratio[kWeights] = {};
    for (int k = 1; k < kWeights; ++k)
        ratio[k] = std::min<int64_t>((__int128(matrix[0][k]) << 32) / pivot, (int64_t(1) << 32) - 1);
    int64_t reduced[kWeights][kWeights] = {};
    int64_t reduced_i[kWeights] = {}, reduced_q[kWeights] = {};
    for (int j = 1; j < kWeights; ++j) {
        for (int k = j; k < kWeights; ++k) {
            reduced[j][k] = matrix[j][k] - int64_t((__int128(ratio[j]) * matrix[0][k] + (int64_t(1) << 31)) >> 32);
            reduced[k][j] = reduced[j][k];
        }
        reduced_i[j] = target_i[j] - int64_t((__int128(ratio[j]) * target_i[0] + (int64_t(1) << 31)) >> 32);
        reduced_q[j] = target_q[j] - int64_t((__int128(ratio[j]) * target_q[0] + (int64_t(1) << 31)) >> 32);
    }

    // Diagonal reciprocals of the reduced system
    int shift[kWeights] = {};
    int64_t inverse[kWeights] = {};
    for (int j = 1; j < kWeights; ++j) {
        if (reduced[j][j] <= 0)
            continue;
        shift[j] = std::max(0, bit_length(uint64_t(reduced[j][j])) - 18);
        inverse[j] = reciprocal(uint32_t(reduced[j][j] >> shift[j]));
    }

    // Gauss-Seidel from the weights in use, each weight held in its field
    int64_t weight_i[kWeights], weight_q[kWeights];
    for (int k = 0; k < kWeights; ++k) {
        weight_i[k] = start_i[k];
        weight_q[k] = start_q[k];
    }
    const int64_t high = ((int64_t(1) << 17) - 1) << fraction;
    const int64_t low = -(int64_t(1) << (17 + fraction));
    const unsigned relax = unsigned(config_.relaxation_shift);
    for (int sweep = 0; sweep < config_.sweeps; ++sweep) {
        for (int j = 1; j < kWeights; ++j) {
            int64_t residual_i = reduced_i[j];
            int64_t residual_q = reduced_q[j];
            for (int k = 1; k < kWeights; ++k) {
                residual_i = wrap_add(residual_i, -wrap_multiply(reduced[j][k], weight_i[k]));
                residual_q = wrap_add(residual_q, -wrap_multiply(reduced[j][k], weight_q[k]));
            }
            int64_t g_i = saturate(shift_right_floor(residual_i, unsigned(shift[j])), 36);
            int64_t g_q = saturate(shift_right_floor(residual_q, unsigned(shift[j])), 36);
            int64_t step_i = round_shift(g_i * inverse[j], 35);
            int64_t step_q = round_shift(g_q * inverse[j], 35);
            weight_i[j] = clamp(weight_i[j] + 2 * step_i - shift_right_floor(step_i, relax), low, high);
            weight_q[j] = clamp(weight_q[j] + 2 * step_q - shift_right_floor(step_q, relax), low, high);
        }
    }

    // Back-substitute w[0]
    int64_t rest_i = target_i[0], rest_q = target_q[0];
    for (int k = 1; k < kWeights; ++k) {
        rest_i = wrap_add(rest_i, -wrap_multiply(matrix[0][k], weight_i[k]));
        rest_q = wrap_add(rest_q, -wrap_multiply(matrix[0][k], weight_q[k]));
    }
    weight_i[0] = clamp(divide_round(rest_i, pivot), low, high);
    weight_q[0] = clamp(divide_round(rest_q, pivot), low, high);

    for (int k = 0; k < kWeights; ++k) {
        params.wi[k] = int32_t(saturate(round_shift(weight_i[k], fraction), 18));
        params.wq[k] = int32_t(saturate(round_shift(weight_q[k], fraction), 18));
    }

    if (trace) {
        trace->exponent = exponent;
        trace->ridge = ridge;
        trace->pivot = pivot;
        for (int j = 0; j < kWeights; ++j) {
            trace->ratio[j] = ratio[j];
            for (int k = 0; k < kWeights; ++k)
                trace->reduced[j][k] = reduced[j][k];
            trace->reduced_i[j] = reduced_i[j];
            trace->reduced_q[j] = reduced_q[j];
            trace->shift[j] = shift[j];
            trace->inverse[j] = inverse[j];
            trace->weight_i[j] = weight_i[j];
            trace->weight_q[j] = weight_q[j];
        }
    }
    return true;
}

FitStatus LmsEngine::write(ParamBanks& banks, const FitResult& fit, uint8_t host_commits)
{
    if (fit.status != FitStatus::Ok)
        return fit.status;

    // Refuse a set taken before the host's last commit on the branch
    if (host_commits != fit.commits)
        return FitStatus::WriteRefused;

    uint32_t words[ParamBanks::kWords];
    ParamBanks::params_to_words(fit.params, words);
    for (int addr = 0; addr < ParamBanks::kWords; ++addr)
        if (!banks.write(Writer::Lms, addr, words[addr])) {
            banks.release(Writer::Lms);
            return FitStatus::WriteRefused;
        }
    return banks.commit(Writer::Lms) ? FitStatus::Ok : FitStatus::WriteRefused;
}

bool LmsEngine::write(ParamBanks& banks, const BranchParams& params)
{
    FitResult fit;
    fit.status = FitStatus::Ok;
    fit.params = params;
    return write(banks, fit, 0) == FitStatus::Ok;
}

}  // namespace txc
