// LMS engine and replay tests
#include <algorithm>
#include <array>
#include <cmath>
#include <vector>

#include "harness.hpp"
#include "lms/capture.hpp"
#include "lms/engine.hpp"
#include "pa/amplifier.hpp"
#include "pa/observation.hpp"
#include "txc/io.hpp"
#include "txc/traffic.hpp"

using namespace txc;

namespace {

constexpr double kPi = 3.14159265358979323846;

struct Forward {
    Capture capture;
    std::vector<BranchModel::Out> outputs;  // of the captured samples
};

// Runs the branch model, a static amplifier and the observation path until
// the capture is full. Samples are band-limited random with bursts.
Forward run(const BranchParams& params, const AmplifierConfig& amplifier_config,
            const ObservationConfig& observation_config, const CaptureSetup& setup, uint64_t seed)
{
    BranchModel model;
    model.set_params(params);
    Amplifier amplifier(amplifier_config);
    ObservationPath observation(observation_config);
    CaptureUnit unit;
    unit.arm(setup);
    Random random(seed);

    // Shape white samples to about 18 MHz, rms 6000 per part
    double h[31], energy = 0.0;
    for (int m = 0; m < 31; ++m) {
        double x = m - 15;
        double sinc = x == 0.0 ? 0.6 : std::sin(0.6 * kPi * x) / (kPi * x);
        h[m] = sinc * (0.5 - 0.5 * std::cos(2.0 * kPi * (m + 1) / 32.0));
        energy += h[m] * h[m];
    }
    double raw_i[31] = {}, raw_q[31] = {};

    Forward result;
    for (int n = 0; n < 200000 && !unit.full(); ++n) {
        bool on = (n / 1500) % 3 != 2;
        double i = 0.0, q = 0.0;
        for (int m = 30; m > 0; --m) {
            raw_i[m] = raw_i[m - 1];
            raw_q[m] = raw_q[m - 1];
        }
        raw_i[0] = (random.uniform() - 0.5) * 6000.0 * std::sqrt(12.0 / energy);
        raw_q[0] = (random.uniform() - 0.5) * 6000.0 * std::sqrt(12.0 / energy);
        for (int m = 0; m < 31; ++m) {
            i += h[m] * raw_i[m];
            q += h[m] * raw_q[m];
        }
        Sample x = on ? Sample{int16_t(std::lround(i)), int16_t(std::lround(q))} : Sample();

        bool before = unit.filling();
        unit.reference(model, 0, x, on, on, n % 1500 == 0);
        BranchModel::Out out = model.step(x, on, on);
        if ((before || unit.filling()) && result.outputs.size() < size_t(Capture::kLength))
            result.outputs.push_back(out);
        Complex z = amplifier.step(Complex(out.y.i, out.y.q), on);
        unit.observe(observation.step(z));
    }
    result.capture = unit.take();
    return result;
}

BranchParams thermal_params()
{
    BranchParams params = default_params(3);
    params.q = 49805;
    params.ps = 13;
    for (int k = 1; k < kWeights; ++k)
        params.wi[k] = params.wq[k] = 0;
    params.wi[0] = 60000;
    params.wq[0] = -9000;
    return params;
}

// Pre-gain of a weight set at one replayed sample, as a complex number
Complex pre_gain(const BranchParams& params, const std::array<uint32_t, kStates>& s)
{
    Complex sum = 0.0;
    for (int k = 0; k < kWeights; ++k)
        sum += Complex(params.wi[k], params.wq[k]) * double(LmsEngine::basis(s, k));
    return sum / (131072.0 * 65536.0);
}

// Sums of a synthetic system whose exact solution is the given weights
NormalSums synthetic_sums(const BranchParams& weights, uint64_t seed)
{
    NormalSums sums;
    Random random(seed);
    double level[kWeights] = {};
    for (int n = 0; n < 3000; ++n) {
        // Bases near 0.45 of full scale that wander at different rates
        int64_t phi[kWeights];
        phi[0] = int64_t(1) << 17;
        for (int k = 1; k < kWeights; ++k) {
            level[k] += (random.uniform() - 0.5) * 0.02 * k - 0.01 * level[k];
            phi[k] = int64_t(std::lround((0.45 + level[k]) * 131072.0));
        }
        int64_t power = 2000 + int64_t(random.uniform() * 8000.0);
        for (int j = 0; j < kWeights; ++j)
            for (int k = j; k < kWeights; ++k)
                sums.matrix[j][k] += phi[j] * ((phi[k] * power + (1 << 16)) >> 17);
    }
    for (int j = 0; j < kWeights; ++j)
        for (int k = 0; k < j; ++k)
            sums.matrix[j][k] = sums.matrix[k][j];

    // r = R w / 2^16, so that R w = 2^16 r holds for the weights
    for (int j = 0; j < kWeights; ++j) {
        __int128 sum_i = 0, sum_q = 0;
        for (int k = 0; k < kWeights; ++k) {
            sum_i += __int128(sums.matrix[j][k]) * weights.wi[k];
            sum_q += __int128(sums.matrix[j][k]) * weights.wq[k];
        }
        sums.vector_i[j] = int64_t(sum_i >> 16);
        sums.vector_q[j] = int64_t(sum_q >> 16);
    }
    sums.captures = 1;
    return sums;
}

}  // namespace

TEST(lms_replay_is_bit_exact)
{
    // Weights on every basis, a capture that starts mid-burst
    BranchParams params = thermal_params();
    for (int k = 1; k < kWeights; ++k) {
        params.wi[k] = 7000 * k - 30000;
        params.wq[k] = 9000 - 2000 * k;
    }
    CaptureSetup setup;
    setup.wake_number = 2;
    setup.offset = 777;
    Forward forward = run(params, AmplifierConfig(), ObservationConfig(), setup, 11);
    CHECK_EQ(forward.outputs.size(), Capture::kLength);

    Replay replayed = LmsEngine::replay(forward.capture);
    int mismatches = 0;
    for (size_t n = 0; n < forward.outputs.size(); ++n) {
        const BranchModel::Out& out = forward.outputs[n];
        bool same = replayed.sent[n] == out.y && replayed.ci[n] == out.ci && replayed.cq[n] == out.cq;
        for (int k = 0; k < kStates; ++k)
            same = same && replayed.basis[n][size_t(k)] == out.basis[k];
        mismatches += !same;
    }
    CHECK_EQ(mismatches, 0);
    CHECK(forward.capture.reference[0].on);
    CHECK(forward.capture.state[0] != 0);
    CHECK(forward.capture.state[kThermalPoles - 1] != 0);
}

TEST(lms_fit_converges_on_static_amplifier)
{
    // Flat amplifier, no noise: one fit must land the pre-gain on target / gain
    AmplifierConfig amplifier;
    amplifier.gain_db = 0.7;
    amplifier.phase_deg = -35.0;
    ObservationConfig observation;
    observation.delay = 23;
    observation.fraction = 0.41;
    observation.gain = std::polar(0.072, 0.4);
    CaptureSetup setup;
    setup.offset = 300;

    LmsConfig config;
    config.target_gain = uint32_t(std::lround(0.85 * 0.072 * 1048576.0));
    LmsEngine engine(config);
    Forward forward = run(thermal_params(), amplifier, observation, setup, 5);
    FitResult fit = engine.fit(forward.capture);
    CHECK(fit.status == FitStatus::Ok);
    CHECK_EQ(engine.sums(0).captures, 1);

    // Pre-gain with the new weights over every woken sample of the capture
    Replay replayed = LmsEngine::replay(forward.capture);
    Complex target = config.target_gain / 1048576.0 / observation.gain;
    Complex flat = std::polar(std::pow(10.0, 0.7 / 20.0), -35.0 * kPi / 180.0);
    double worst_db = 0.0, worst_deg = 0.0;
    for (size_t n = 0; n < replayed.basis.size(); ++n) {
        if (!forward.capture.reference[n].woken)
            continue;
        Complex error = pre_gain(fit.params, replayed.basis[n]) * flat / target;
        worst_db = std::max(worst_db, std::fabs(20.0 * std::log10(std::abs(error))));
        worst_deg = std::max(worst_deg, std::fabs(std::arg(error) * 180.0 / kPi));
    }
    std::cout << " [" << worst_db << " dB, " << worst_deg << " deg, " << fit.used << " samples]";
    CHECK(worst_db < 0.05);
    CHECK(worst_deg < 0.5);
}

TEST(lms_solve_recovers_weights)
{
    // Weights on every basis, solved from a cold start with almost no ridge
    BranchParams weights;
    const int32_t wi[kWeights] = {52000, 3100, -9000, 14000, 21000, -4000, 8000, -6000, 7000, 2500};
    const int32_t wq[kWeights] = {-21000, -1500, 6000, -2500, 11000, 9000, -3000, 5000, -7000, 900};
    for (int k = 0; k < kWeights; ++k) {
        weights.wi[k] = wi[k];
        weights.wq[k] = wq[k];
    }
    NormalSums sums = synthetic_sums(weights, 21);

    LmsConfig config;
    config.ridge_shift = 40;
    config.sweeps = 64;
    BranchParams solved;
    solved.wi[0] = 65536;
    LmsEngine(config).solve(sums, solved);
    int worst = 0;
    for (int k = 0; k < kWeights; ++k)
        worst = std::max({worst, std::abs(solved.wi[k] - wi[k]), std::abs(solved.wq[k] - wq[k])});
    std::cout << " [largest error " << worst << " LSB]";
    CHECK(worst <= 4);
}

TEST(lms_solve_holds_weights_in_field)
{
    // A target far outside the field on the near-collinear bases
    BranchParams far;
    for (int k = 0; k < kWeights; ++k) {
        far.wi[k] = (k & 1) ? 900000 : -900000;
        far.wq[k] = (k & 2) ? 700000 : -700000;
    }
    NormalSums sums = synthetic_sums(far, 22);
    for (int ridge : {4, 12, 40}) {
        LmsConfig config;
        config.ridge_shift = ridge;
        BranchParams solved;
        LmsEngine(config).solve(sums, solved);
        int outside = 0;
        for (int k = 0; k < kWeights; ++k)
            outside += solved.wi[k] < -131072 || solved.wi[k] > 131071 || solved.wq[k] < -131072 ||
                       solved.wq[k] > 131071;
        CHECK_EQ(outside, 0);
    }

    // A larger ridge keeps a new fit nearer the weights in use
    BranchParams weights;
    weights.wi[0] = 60000;
    weights.wi[3] = 20000;
    NormalSums near = synthetic_sums(weights, 23);
    int moved[2] = {};
    for (int pass = 0; pass < 2; ++pass) {
        LmsConfig config;
        config.ridge_shift = pass == 0 ? 4 : 24;
        BranchParams solved;
        solved.wi[0] = 65536;
        LmsEngine(config).solve(near, solved);
        moved[pass] = std::abs(solved.wi[3]);
    }
    CHECK(moved[0] < moved[1]);
}

TEST(lms_sums_forget_and_position_averages)
{
    // Start within a few percent of the target, as the error check needs
    AmplifierConfig amplifier;
    amplifier.gain_db = -0.4;
    amplifier.phase_deg = 8.5;
    ObservationConfig observation;
    observation.delay = 26;
    observation.fraction = 0.3;
    observation.gain = 0.072;
    observation.noise_rms = 3.0;
    LmsConfig config;
    config.target_gain = uint32_t(std::lround(0.85 * 0.072 * 1048576.0));
    config.forget_shift = 3;
    config.track_located = false;
    CaptureSetup first, second;
    first.offset = 100;
    second.offset = 2500;
    Capture a = run(thermal_params(), amplifier, observation, first, 31).capture;
    Capture b = run(thermal_params(), amplifier, observation, second, 32).capture;

    // Each capture alone, then both in order on one engine, with the
    // position held so that both engines interpolate alike
    config.position_shift = 0;
    LmsEngine alone_a(config), alone_b(config), both(config);
    FitResult fit_a = alone_a.fit(a);
    FitResult fit_b = alone_b.fit(b);
    both.fit(a);
    both.fit(b);
    CHECK(fit_a.status == FitStatus::Ok);
    CHECK(fit_b.status == FitStatus::Ok);
    CHECK_EQ(both.sums(0).captures, 2);

    // Sums keep 1 - 2^-3 of the first capture
    int mismatches = 0;
    const NormalSums& sa = alone_a.sums(0);
    const NormalSums& sb = alone_b.sums(0);
    const NormalSums& s2 = both.sums(0);
    for (int j = 0; j < kWeights; ++j) {
        for (int k = 0; k < kWeights; ++k)
            mismatches += s2.matrix[j][k] != sa.matrix[j][k] - shift_right_floor(sa.matrix[j][k], 3) + sb.matrix[j][k];
        mismatches += s2.vector_i[j] != sa.vector_i[j] - shift_right_floor(sa.vector_i[j], 3) + sb.vector_i[j];
        mismatches += s2.vector_q[j] != sa.vector_q[j] - shift_right_floor(sa.vector_q[j], 3) + sb.vector_q[j];
    }
    CHECK_EQ(mismatches, 0);

    // With a shift of 2 the second position moves the branch position a
    // quarter of the way
    config.position_shift = 2;
    LmsEngine averaged(config);
    averaged.fit(a);
    FitResult fit_both = averaged.fit(b);
    int expected = fit_a.position + int(shift_right_floor(fit_b.alignment.position - fit_a.position + 2, 2));
    std::cout << " [positions " << fit_a.position << ", " << fit_b.alignment.position << " -> "
              << fit_both.position << "]";
    CHECK_EQ(fit_a.position, fit_a.alignment.position);
    CHECK_EQ(fit_both.position, expected);
    CHECK_EQ(averaged.sums(0).position, expected);
}

TEST(lms_cycles_per_fit)
{
    // 45,052 for the front before the accumulation, 23,891 accumulation at
    // dec 2, then 9,104 for the fold, solve and write at 32 sweeps
    LmsConfig config;
    CHECK_EQ(LmsEngine(config).cycles(), 78047);
    config.sweeps = 16;
    config.decimation = 1;
    CHECK_EQ(LmsEngine(config).cycles(), 45052 + 5183 + 2048 * 1827 / 100 + 1616 + 16 * 9 * 26);
}

TEST(lms_range_check_and_bank_write)
{
    AmplifierConfig amplifier;
    ObservationConfig observation;
    observation.gain = 0.072;
    CaptureSetup setup;
    setup.offset = 300;
    LmsConfig config;
    config.target_gain = uint32_t(std::lround(0.85 * 0.072 * 1048576.0));
    Forward forward = run(thermal_params(), amplifier, observation, setup, 8);

    // A tight limit on w[0] rejects the fit, a capture that is mostly off is
    // too short, and an observation turned by 90 degrees fails the error check
    config.limit_w0 = 1000;
    CHECK(LmsEngine(config).fit(forward.capture).status == FitStatus::OutOfRange);
    config.limit_w0 = 131071;
    Capture short_capture = forward.capture;
    for (size_t n = 200; n < short_capture.reference.size(); ++n)
        short_capture.reference[n].on = false;
    CHECK(LmsEngine(config).fit(short_capture).status == FitStatus::FewSamples);
    Capture inverted = forward.capture;
    for (Sample& y : inverted.observation)
        y = Sample{int16_t(-y.q), y.i};
    CHECK(LmsEngine(config).fit(inverted).status == FitStatus::PoorFit);
    Capture mixed = forward.capture;
    mixed.reference[4000].bank = 1;
    CHECK(LmsEngine(config).fit(mixed).status == FitStatus::BankMixed);

    // An accepted fit goes to the writable bank and swaps at a symbol start
    LmsEngine engine(config);
    FitResult fit = engine.fit(forward.capture);
    CHECK(fit.status == FitStatus::Ok);
    CHECK_EQ(engine.sums(0).captures, 1);
    engine.clear(0);
    CHECK_EQ(engine.sums(0).captures, 0);
    ParamBanks banks;
    banks.load(0, thermal_params());
    CHECK(LmsEngine::write(banks, fit.params));
    CHECK(banks.state(1) == BankState::Ready);
    CHECK(!LmsEngine::write(banks, fit.params));
    banks.hold_swap(true);
    CHECK(!banks.symbol_start());
    banks.hold_swap(false);
    CHECK(banks.symbol_start());
    CHECK(banks.to_params() == fit.params);
}

namespace {

// Capture of branch 0 on a flat amplifier that passes the error check
Capture flat_capture(const ObservationConfig& observation, int offset, uint64_t seed)
{
    CaptureSetup setup;
    setup.offset = offset;
    return run(thermal_params(), AmplifierConfig(), observation, setup, seed).capture;
}

// Full fits only, so that every capture searches every lag
LmsConfig flat_config()
{
    LmsConfig config;
    config.target_gain = uint32_t(std::lround(0.85 * 0.072 * 1048576.0));
    config.track_located = false;
    return config;
}

ObservationConfig flat_observation()
{
    ObservationConfig observation;
    observation.gain = 0.072;
    observation.delay = 24;
    observation.fraction = 0.35;
    return observation;
}

// Bank words as the writable bank holds them
std::vector<uint32_t> bank_words(const ParamBanks& banks, int bank)
{
    std::vector<uint32_t> words;
    for (int addr = 0; addr < ParamBanks::kWords; ++addr)
        words.push_back(banks.read(bank, addr));
    return words;
}

}  // namespace

TEST(lms_write_refused_after_host_commit)
{
    // Fit a capture taken under host commit count 3
    LmsEngine engine(flat_config());
    Capture capture = flat_capture(flat_observation(), 300, 41);
    capture.commits = 3;
    FitResult fit = engine.fit(capture);
    CHECK(fit.status == FitStatus::Ok);
    CHECK_EQ(fit.commits, 3);

    // The host loads new poles and commits, so its count moves to 4
    ParamBanks banks;
    banks.load(0, thermal_params());
    BranchParams host_set = thermal_params();
    host_set.a[2] = 4321;
    uint32_t words[ParamBanks::kWords];
    ParamBanks::params_to_words(host_set, words);
    for (int addr = 0; addr < ParamBanks::kWords; ++addr)
        CHECK(banks.write(Writer::Host, addr, words[addr]));
    CHECK(banks.commit(Writer::Host));
    CHECK(banks.symbol_start());
    std::vector<uint32_t> before = bank_words(banks, 0);

    // The old set must not go in over the host's
    std::cout << " [write with count 4: " << fit_status_name(LmsEngine::write(banks, fit, 4)) << "]";
    CHECK(LmsEngine::write(banks, fit, 4) == FitStatus::WriteRefused);
    CHECK(banks.state(0) == BankState::Writable);
    CHECK(bank_words(banks, 0) == before);
    CHECK(banks.owner() == Writer::None);

    // With the count unchanged the set goes in and swaps at a symbol start
    ParamBanks same;
    same.load(0, thermal_params());
    CHECK(LmsEngine::write(same, fit, 3) == FitStatus::Ok);
    CHECK(same.symbol_start());
    CHECK(same.to_params() == fit.params);
}

TEST(lms_clear_drops_fit_in_flight)
{
    LmsEngine engine(flat_config());
    Capture capture = flat_capture(flat_observation(), 300, 42);

    // A clear of the branch while its fit runs drops the fit
    engine.take(capture);
    CHECK(engine.fitting());
    engine.clear(0);
    FitResult fit = engine.finish();
    std::cout << " [clear in flight: " << fit_status_name(fit.status) << "]";
    CHECK(fit.status == FitStatus::Dropped);
    CHECK_EQ(int(fit.status), 7);
    CHECK_EQ(engine.sums(0).captures, 0);
    CHECK(!engine.sums(0).located);
    ParamBanks banks;
    banks.load(0, thermal_params());
    CHECK(LmsEngine::write(banks, fit, 0) == FitStatus::Dropped);
    CHECK(banks.state(1) == BankState::Writable);
    CHECK(banks.owner() == Writer::None);

    // A waiting buffer of the branch is dropped without a fit
    FitResult waiting = LmsEngine::drop(capture);
    CHECK(waiting.status == FitStatus::Dropped);
    CHECK_EQ(waiting.branch, 0);

    // A clear of another branch leaves the fit alone
    engine.take(capture);
    engine.clear(5);
    fit = engine.finish();
    CHECK(fit.status == FitStatus::Ok);
    CHECK_EQ(engine.sums(0).captures, 1);

    // A clear after the fit only empties the sums
    engine.clear(0);
    CHECK_EQ(engine.sums(0).captures, 0);
    CHECK(LmsEngine::write(banks, fit, 0) == FitStatus::Ok);
}

TEST(lms_position_carries_whole_sample_jump)
{
    // Rounding of the jump, half away from zero
    LmsConfig config = flat_config();
    LmsEngine engine(config);
    NormalSums sums;
    sums.located = true;
    sums.position = 1000;
    CHECK_EQ(engine.locate(sums, 1000 + 191), 1128 + ((63 + 2) >> 2));
    CHECK_EQ(engine.locate(sums, 1000 + 63), 1000 + ((63 + 2) >> 2));
    CHECK_EQ(engine.locate(sums, 1000 - 64), 872 + ((64 + 2) >> 2));
    CHECK_EQ(engine.locate(sums, 1000 - 63), 1000 + int(shift_right_floor(-63 + 2, 2)));
    CHECK_EQ(engine.locate(sums, 1000 + 300), 1256 + ((44 + 2) >> 2));
    sums.located = false;
    CHECK_EQ(engine.locate(sums, 1300), 1300);

    // The next window opens one sample late, so the capture moves by a whole
    // sample and must still fit
    Capture first = flat_capture(flat_observation(), 300, 43);
    Capture late = flat_capture(flat_observation(), 2300, 44);
    late.observation.erase(late.observation.begin());
    late.observation.push_back(Sample());
    FitResult fit_first = engine.fit(first);
    FitResult fit_late = engine.fit(late);
    int branch_position = fit_first.position;
    int capture_position = fit_late.alignment.position;
    std::cout << " [positions " << branch_position << ", " << capture_position << " -> "
              << fit_late.position << ", " << fit_status_name(fit_late.status) << "]";
    CHECK(fit_first.status == FitStatus::Ok);
    CHECK(fit_late.status == FitStatus::Ok);
    CHECK(std::abs(capture_position - (branch_position - 128)) < 16);
    int expected = branch_position - 128 +
                   int(shift_right_floor(capture_position - branch_position + 128 + 2, 2));
    CHECK_EQ(fit_late.position, expected);
}

TEST(lms_empty_sums_end_without_fit)
{
    // A solve of empty sums leaves the weights alone
    LmsEngine engine(flat_config());
    NormalSums empty;
    BranchParams params = thermal_params();
    CHECK(!engine.solve(empty, params));
    CHECK(params == thermal_params());

    // A capture that uses no sample passes the count and error checks with
    // min_samples 0, and must end without a fit
    LmsConfig config = flat_config();
    config.min_samples = 0;
    config.power_threshold = 0xFFFFFFFFu;
    LmsEngine quiet(config);
    FitResult fit = quiet.fit(flat_capture(flat_observation(), 300, 45));
    std::cout << " [no power: " << fit_status_name(fit.status) << ", " << fit.used << " used]";
    CHECK_EQ(fit.used, 0);
    CHECK(fit.status == FitStatus::FewSamples);
    ParamBanks banks;
    CHECK(LmsEngine::write(banks, fit, 0) == FitStatus::FewSamples);
    CHECK(banks.state(1) == BankState::Writable);
}

TEST(lms_weight_limits_below_full_scale)
{
    // Reset limits leave the clamp values outside
    LmsConfig config;
    CHECK_EQ(config.limit_w0, 98304);
    CHECK_EQ(config.limit_wk, 98304);

    // A target far above the field clamps the weights, and the fit must not pass
    BranchParams far;
    for (int k = 0; k < kWeights; ++k) {
        far.wi[k] = 900000;
        far.wq[k] = 900000;
    }
    NormalSums sums = synthetic_sums(far, 24);
    LmsEngine engine(config);
    BranchParams solved;
    CHECK(engine.solve(sums, solved));
    int clamped = 0;
    for (int k = 0; k < kWeights; ++k)
        clamped += solved.wi[k] == 131071 || solved.wq[k] == 131071;
    std::cout << " [" << clamped << " weights at full scale, w[0] " << solved.wi[0] << "]";
    CHECK(clamped > 0);
    CHECK(!engine.in_range(solved));
    CHECK(engine.in_range(thermal_params()));
}

TEST(lms_tracked_fit_time)
{
    // Tracked fits of 2,048 samples are the reset setting of TRACK_LENGTH
    LmsConfig config;
    CHECK(config.track_located);
    CHECK_EQ(config.tracked_length, 2048);
    CHECK_EQ(LmsEngine(config).cycles(), 78047);
    CHECK_EQ(LmsEngine(config).cycles(true), 27280);
    CHECK_EQ(LmsEngine(config).cycles(true, true), 45277);

    // Load, bank check, refinement, locate and checks leave 12,375 of the
    // front; each sample less in a tracked fit saves three refinement reads,
    // and the fixed part of the accumulation scales with the length
    CHECK_EQ(LmsEngine(config).cycles(true),
             12375 - 3 * 2048 + 5183 * 2048 / 4096 + 512 * 1827 / 100 + 9104);
    config.tracked_length = 4096;
    CHECK_EQ(LmsEngine(config).cycles(true), 12375 + 23891 + 9104);
    CHECK_EQ(LmsEngine(config).cycles(true), 45370);
    CHECK_EQ(LmsEngine(config).cycles(true, true), 81457);

    // Full fits only
    config.track_located = false;
    CHECK_EQ(LmsEngine(config).cycles(true), 78047);
    CHECK_EQ(LmsEngine(config).cycles(true, true), 78047);
}

TEST(lms_track_length_limits)
{
    // A length from 1 to 511 acts as 512, one above 4,096 as 4,096
    const int lengths[][2] = {{1, 512}, {511, 512}, {512, 512}, {2048, 2048}, {4095, 4095},
                              {4096, 4096}, {4097, 4096}, {8191, 4096}};
    for (const auto& length : lengths) {
        LmsConfig config;
        config.tracked_length = length[0];
        CHECK_EQ(LmsEngine(config).tracked_length(), length[1]);
    }
}

TEST(lms_tracked_fit_follows_branch_position)
{
    // A refinement over 2,048 samples scatters more than one over the whole
    // capture, so its capture position is held to the search more loosely
    const int lengths[][2] = {{4096, 4}, {2048, 8}};
    for (const auto& length : lengths) {
        // The first fit of a branch searches every lag, whatever the setting
        LmsConfig config = flat_config();
        LmsEngine full(config);
        config.track_located = true;
        config.tracked_length = length[0];
        LmsEngine tracked(config);
        Capture first = flat_capture(flat_observation(), 300, 46);
        Capture second = flat_capture(flat_observation(), 2300, 47);
        FitResult full_first = full.fit(first);
        FitResult tracked_first = tracked.fit(first);
        CHECK(tracked_first.status == FitStatus::Ok);
        CHECK(!tracked_first.tracked);
        CHECK_EQ(tracked_first.position, full_first.position);
        CHECK(tracked_first.params == full_first.params);

        // The second one accumulates at the branch position and refines around it
        int branch_position = tracked.sums(0).position;
        FitResult full_second = full.fit(second);
        FitResult tracked_second = tracked.fit(second);
        std::cout << " [L " << length[0] << ": branch " << branch_position << ", capture "
                  << tracked_second.alignment.position << " tracked, " << full_second.alignment.position
                  << " searched, " << tracked_second.used << " used]";
        CHECK(tracked_second.status == FitStatus::Ok);
        CHECK(tracked_second.tracked && !tracked_second.retried);
        CHECK(std::abs(tracked_second.alignment.position - full_second.alignment.position) <= length[1]);
        int expected = branch_position +
                       int(shift_right_floor(tracked_second.alignment.position - branch_position + 2, 2));
        CHECK_EQ(tracked_second.position, expected);
        CHECK_EQ(tracked.sums(0).position, expected);
        CHECK_EQ(tracked.sums(0).captures, 2);
    }
}

TEST(lms_tracked_fit_retries_after_jump)
{
    // A window that opens one sample late fails the error check at the
    // branch position, and the fit tracks again one sample earlier
    LmsConfig config = flat_config();
    config.track_located = true;
    LmsEngine engine(config);
    FitResult located = engine.fit(flat_capture(flat_observation(), 300, 48));
    CHECK(located.status == FitStatus::Ok);
    int branch_position = engine.sums(0).position;
    Capture late = flat_capture(flat_observation(), 2300, 49);
    late.observation.erase(late.observation.begin());
    late.observation.push_back(Sample());
    FitResult jumped = engine.fit(late);
    std::cout << " [late window: " << fit_status_name(jumped.status) << (jumped.retried ? ", retried" : "")
              << " at " << jumped.position << ", branch " << engine.sums(0).position << "]";
    CHECK(jumped.status == FitStatus::Ok);
    CHECK(jumped.tracked && jumped.retried);
    CHECK(std::abs(jumped.position - (branch_position - 128)) <= 2);
    CHECK(engine.sums(0).located);
    CHECK_EQ(engine.sums(0).position, jumped.position);
    CHECK_EQ(engine.sums(0).captures, 2);
    CHECK_EQ(engine.cycles(true, true) - engine.cycles(true), 17997);

    // One sample early, and the retry goes one sample later
    LmsEngine other(config);
    CHECK(other.fit(flat_capture(flat_observation(), 300, 48)).status == FitStatus::Ok);
    Capture early = flat_capture(flat_observation(), 2300, 49);
    early.observation.insert(early.observation.begin(), Sample());
    early.observation.pop_back();
    FitResult ahead = other.fit(early);
    std::cout << " [early window: " << fit_status_name(ahead.status) << (ahead.retried ? ", retried" : "")
              << " at " << ahead.position << "]";
    CHECK(ahead.status == FitStatus::Ok);
    CHECK(ahead.tracked && ahead.retried);
    CHECK(std::abs(ahead.position - (branch_position + 128)) <= 2);

    // A capture that fits at neither position is not added, and the branch
    // searches every lag again
    Capture wrong = flat_capture(flat_observation(), 2300, 52);
    for (size_t n = 0; n < wrong.observation.size(); ++n)
        wrong.observation[n] = Sample{int16_t(-wrong.observation[n].q), wrong.observation[n].i};
    FitResult rotated = engine.fit(wrong);
    std::cout << " [rotated: " << fit_status_name(rotated.status) << "]";
    CHECK(rotated.status == FitStatus::PoorFit);
    CHECK(rotated.retried);
    CHECK(!engine.sums(0).located);
    CHECK_EQ(engine.sums(0).captures, 2);
    FitResult next = engine.fit(late);
    CHECK(!next.tracked);
    CHECK(next.status == FitStatus::Ok);
}

TEST(lms_tracked_fit_checks_replayed_words_only)
{
    // A bank flag that changes after the replayed part mixes a full fit only
    LmsConfig config = flat_config();
    config.track_located = true;
    config.tracked_length = 2048;
    LmsEngine engine(config);
    CHECK(engine.fit(flat_capture(flat_observation(), 300, 50)).status == FitStatus::Ok);
    Capture capture = flat_capture(flat_observation(), 2300, 51);
    for (size_t n = 3000; n < capture.reference.size(); ++n)
        capture.reference[n].bank = 1;
    FitResult tracked = engine.fit(capture);
    LmsEngine full(flat_config());
    FitResult searched = full.fit(capture);
    std::cout << " [tracked " << fit_status_name(tracked.status) << ", " << tracked.used
              << " used; searched " << fit_status_name(searched.status) << "]";
    CHECK(tracked.status == FitStatus::Ok);
    CHECK(searched.status == FitStatus::BankMixed);
    CHECK(tracked.used > 0 && tracked.used <= (2048 - 7 - (tracked.position >> 7)) / 4 + 1);

    // A flag that changes inside it mixes the tracked fit too
    capture.reference[1000].bank = 1;
    CHECK(engine.fit(capture).status == FitStatus::BankMixed);
}
