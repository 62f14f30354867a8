// Thermal model and corrector tests
#include "harness.hpp"
#include "txc/branch.hpp"
#include "txc/io.hpp"

using namespace txc;

namespace {

// Floor division written with exact integer arithmetic
int64_t floor_divide(__int128 value, __int128 divisor)
{
    __int128 quotient = value / divisor;
    if (value % divisor != 0 && value < 0)
        --quotient;
    return int64_t(quotient);
}

BranchParams unity()
{
    BranchParams params;
    params.wi[0] = 65536;
    return params;
}

// Number of updates until the basis reaches 1 - 1/e of a full-scale step
long time_constant(uint32_t a, uint32_t sh)
{
    BranchParams params = unity();
    params.q = kBasisMax;
    params.a[0] = a;
    params.sh[0] = sh;
    BranchModel model;
    model.set_params(params);
    const uint64_t target = uint64_t(0.63212055882855767 * kBasisMax + 0.5);
    for (long n = 1; n < 4000000; ++n) {
        model.step(Sample{0, 0}, true, true);
        if ((model.state(0) >> 23) >= target)
            return n;
    }
    return -1;
}

}  // namespace

TEST(pole_step_hand_values)
{
    // e = 1000, a = 68,267, sh = 4: d = 1000 * 68267 * 64 / 16
    CHECK_EQ(pole_step(0, 1000, 68267, 4), 273068000);
    CHECK_EQ(pole_step(0, 1000, 68267, 4) >> 23, 32);

    // Negative e, exact
    uint64_t s = uint64_t(1000) << 23;
    CHECK_EQ(pole_step(s, 0, 68267, 4), 8388608000ull - 273068000ull);

    // Floor shift: e = -1, a = 3, sh = 7 gives d = floor(-1.5) = -2
    s = uint64_t(5) << 23;
    CHECK_EQ(pole_step(s, 4, 3, 7), 41943040 - 2);
    CHECK_EQ(pole_step(s, 6, 3, 7), 41943040 + 1);

    // sh = 31: -64 >> 31 is -1, +64 >> 31 is 0
    CHECK_EQ(pole_step(s, 4, 1, 31), 41943040 - 1);
    CHECK_EQ(pole_step(s, 6, 1, 31), 41943040);

    // e = 0 leaves the fraction bits alone
    CHECK_EQ(pole_step((uint64_t(5) << 23) + 12345, 5, 131071, 0), (uint64_t(5) << 23) + 12345);
}

TEST(pole_step_every_shift)
{
    const int32_t errors[] = {-131071, -65536, -3, -1, 1, 3, 65535, 131071};
    const uint32_t mantissas[] = {1, 3, 68267, 89478, 131071};
    for (uint32_t sh = 0; sh < 32; ++sh)
        for (int32_t e : errors)
            for (uint32_t a : mantissas) {
                // Start mid-range so neither clamp acts
                uint64_t basis = e < 0 ? uint64_t(-e) : 0;
                uint64_t s = (basis << 23) + 0x2AAAAA;
                int64_t d = floor_divide(__int128(e) * a * 64, __int128(1) << sh);
                CHECK_EQ(pole_step(s, int32_t(basis) + e, a, sh), int64_t(s) + d);
            }

    CHECK_EQ(shift_right_floor(-1, 0), -1);
    CHECK_EQ(shift_right_floor(-1, 31), -1);
    CHECK_EQ(shift_right_floor(-(int64_t(1) << 40), 40), -1);
    CHECK_EQ(shift_right_floor(-(int64_t(1) << 40) - 1, 40), -2);
    CHECK_EQ(shift_right_floor((int64_t(1) << 40) - 1, 40), 0);
}

TEST(pole_step_clamp)
{
    // Only targets outside the legal range can push a state past its ends
    CHECK_EQ(pole_step(0, -100, 131071, 0), 0);
    CHECK_EQ(pole_step(100, -1, 131071, 0), 0);
    CHECK_EQ(pole_step(kStateMax, kBasisMax + 100, 131071, 0), kStateMax);
    CHECK_EQ(pole_step(kStateMax - 10, kBasisMax + 1, 131071, 0), kStateMax);

    // A legal full-scale step stays inside
    CHECK_EQ(pole_step(0, kBasisMax, 131071, 0), int64_t(kBasisMax) * 131071 * 64);
    CHECK(pole_step(kStateMax, 0, 131071, 0) > 0);
}

TEST(pole_time_constants)
{
    uint32_t a = 0, sh = 0;
    pole_fields(1e-6, a, sh);
    CHECK_EQ(a, 68267);
    CHECK_EQ(sh, 4);
    pole_fields(50e-3, a, sh);
    CHECK_EQ(a, 89478);
    CHECK_EQ(sh, 20);

    // 1 us is 30.72 samples and 50 ms is 1,536,000 samples
    long fast = time_constant(68267, 4);
    long slow = time_constant(89478, 20);
    std::cout << " [1 us: " << fast << ", 50 ms: " << slow << " samples]";
    CHECK(fast >= 30 && fast <= 32);
    CHECK(slow >= 1536000 * 99 / 100 && slow <= 1536000 * 101 / 100);
}

TEST(heating_input)
{
    BranchParams params = unity();
    params.q = 4096;
    params.ps = 15;
    BranchModel model;
    model.set_params(params);

    // p = 2 * 32768^2 = 2^31, p >> 15 = 65536
    CHECK_EQ(model.step(Sample{-32768, -32768}, true, true).u, 4096 + 65536);
    CHECK_EQ(model.step(Sample{3000, -4000}, true, true).u, 4096 + (25000000 >> 15));
    CHECK_EQ(model.step(Sample{3000, -4000}, false, false).u, 0);

    // u saturates at 2^17 - 1
    params.q = 100000;
    model.set_params(params);
    CHECK_EQ(model.step(Sample{-32768, -32768}, true, true).u, kBasisMax);
}

TEST(power_shift)
{
    BranchParams params = unity();
    params.q = 49152;
    BranchModel model;

    // ps = 0: the whole power is added and clips almost at once
    params.ps = 0;
    model.set_params(params);
    CHECK_EQ(model.step(Sample{200, -100}, true, true).u, 49152 + 50000);
    CHECK_EQ(model.step(Sample{286, 0}, true, true).u, 49152 + 81796);
    CHECK_EQ(model.step(Sample{287, 0}, true, true).u, kBasisMax);
    CHECK_EQ(model.step(Sample{-32768, -32768}, true, true).u, kBasisMax);
    CHECK_EQ(model.step(Sample{-32768, -32768}, false, true).u, 0);

    // ps = 12: 6,000 rms per part gives u near 2^16
    params.ps = 12;
    model.set_params(params);
    CHECK_EQ(model.step(Sample{6000, -6000}, true, true).u, 49152 + (72000000 >> 12));
    CHECK_EQ(model.step(Sample{4095, 0}, true, true).u, 49152 + 4094);
    CHECK_EQ(model.step(Sample{64, 0}, true, true).u, 49152 + 1);
    CHECK_EQ(model.step(Sample{63, 0}, true, true).u, 49152);

    // Clip at 2^17 - 1: p >> 12 = 81,919 is the last term that fits
    CHECK_EQ(model.step(Sample{18317, 154}, true, true).u, kBasisMax - 1);  // p = 335,536,205
    CHECK_EQ(model.step(Sample{18317, 167}, true, true).u, kBasisMax);      // p = 335,540,378
    CHECK_EQ(model.step(Sample{18317, 179}, true, true).u, kBasisMax);      // p = 335,544,530
    CHECK_EQ(model.step(Sample{-32768, -32768}, true, true).u, kBasisMax);

    // ps = 31: only p = 2^31 survives the shift
    params.ps = 31;
    model.set_params(params);
    CHECK_EQ(model.step(Sample{-32768, -32768}, true, true).u, 49152 + 1);
    CHECK_EQ(model.step(Sample{32767, 32767}, true, true).u, 49152);
    CHECK_EQ(model.step(Sample{-32768, 32767}, true, true).u, 49152);

    // The field is 5 bits wide: 32 is cut to 0
    params.ps = 32;
    model.set_params(params);
    CHECK_EQ(model.params().ps, 0);
    CHECK_EQ(model.step(Sample{200, -100}, true, true).u, 49152 + 50000);
}

TEST(state_indices)
{
    CHECK_EQ(kThermalPoles, 8);
    CHECK_EQ(kStates, 10);
    CHECK_EQ(kWeights, 10);
    CHECK_EQ(kOffState, 8);
    CHECK_EQ(kSettleState, 9);
    CHECK_EQ(sizeof(BranchModel::Out::basis) / sizeof(uint32_t), 10u);
}

TEST(settle_state_at_wake)
{
    BranchParams params = default_params(0);
    BranchModel model;
    model.set_params(params);

    // Stay off for 2,000 samples: S9 climbs, S10 stays zero
    for (int n = 0; n < 2000; ++n)
        model.step(Sample{1000, 1000}, false, false);
    uint64_t off_state = model.state(8);
    CHECK(off_state > (uint64_t(60000) << 23));
    CHECK_EQ(model.state(9), 0);
    CHECK(!model.last_on());

    // Wake: S10 takes S9 as it was, S9 clears, the basis is the old value
    BranchModel::Out out = model.step(Sample{1000, 1000}, true, true);
    CHECK_EQ(model.state(9), off_state);
    CHECK_EQ(model.state(8), 0);
    CHECK_EQ(out.basis[9], 0);
    CHECK_EQ(out.basis[8], off_state >> 23);
    CHECK(model.last_on());

    // Stay on: S10 decays towards zero with its own pole
    uint64_t expected = pole_step(off_state, 0, params.a[9], params.sh[9]);
    out = model.step(Sample{1000, 1000}, true, true);
    CHECK_EQ(out.basis[9], off_state >> 23);
    CHECK_EQ(model.state(9), expected);
    CHECK_EQ(model.state(8), 0);

    // Go off again: S10 clears at once, S9 steps from zero
    model.step(Sample{1000, 1000}, false, false);
    CHECK_EQ(model.state(9), 0);
    CHECK_EQ(model.state(8), pole_step(0, kBasisMax, params.a[8], params.sh[8]));

    // Reset sets S9 to full scale and clears S10 and the previous enable
    model.set_state(8, uint64_t(500) << 23);
    model.set_state(9, uint64_t(500) << 23);
    model.reset();
    CHECK_EQ(model.state(8), kStateMax);
    CHECK_EQ(model.state(9), 0);
    for (int k = 0; k < kThermalPoles; ++k)
        CHECK_EQ(model.state(k), 0);
    CHECK(!model.last_on());
}

TEST(weight_to_basis_map)
{
    // w[k] multiplies s[k] for k = 1..8 and w[9] multiplies s[10]
    BranchModel model;
    for (int k = 1; k < kWeights; ++k) {
        BranchParams params;
        params.wi[k] = 1000;
        params.wq[k] = -3000;
        model.set_params(params);
        for (int j = 0; j < kStates; ++j)
            model.set_state(j, 0);
        int index = k < 9 ? k - 1 : 9;
        model.set_state(index, uint64_t(65536) << 23);
        BranchModel::Out out = model.step(Sample{0, 0}, false, false);
        CHECK_EQ(out.ci, 500);
        CHECK_EQ(out.cq, -1500);
    }

    // S9 feeds no weight
    BranchParams params;
    for (int k = 0; k < kWeights; ++k) {
        params.wi[k] = 131071;
        params.wq[k] = -131072;
    }
    params.wi[0] = 65536;
    params.wq[0] = 0;
    model.set_params(params);
    for (int j = 0; j < kStates; ++j)
        model.set_state(j, 0);
    model.set_state(8, kStateMax);
    BranchModel::Out out = model.step(Sample{0, 0}, false, false);
    CHECK_EQ(out.basis[8], kBasisMax);
    CHECK_EQ(out.ci, 65536);
    CHECK_EQ(out.cq, 0);
}

TEST(default_pole_fields)
{
    // Eight thermal poles at 50000^(k/7) us, then off-time 20 us and settle 2 us
    const uint32_t a[kStates] = {68267, 116417, 99265, 84640, 72169, 123073, 104940, 89478,
                                 109227, 68267};
    const uint32_t sh[kStates] = {4, 7, 9, 11, 13, 16, 18, 20, 9, 5};
    for (int b = 0; b < kBranches; ++b) {
        BranchParams params = default_params(b);
        for (int k = 0; k < kStates; ++k) {
            CHECK_EQ(params.a[k], a[k]);
            CHECK_EQ(params.sh[k], sh[k]);
        }
        CHECK_EQ(params.q, 49152);
        CHECK_EQ(params.ps, 12);
        CHECK_EQ(params.wi[0], 65536);
        CHECK_EQ(params.wq[0], 0);
    }
}

TEST(default_time_constants)
{
    // Measure every pole of the defaults at its own state index
    BranchParams params = default_params(0);
    params.q = kBasisMax;
    BranchModel model;
    model.set_params(params);
    const double microseconds[kStates] = {1.0, 4.6912, 22.007, 103.24, 484.31, 2272.0,
                                          10658.3, 50000.0, 20.0, 2.0};
    long measured[kStates] = {};

    // Thermal: on at full heating, time to reach 1 - 1/e
    const uint64_t rise = uint64_t(0.63212055882855767 * kBasisMax + 0.5);
    for (long n = 1; n < 4000000 && measured[kThermalPoles - 1] == 0; ++n) {
        model.step(Sample{0, 0}, true, true);
        for (int k = 0; k < kThermalPoles; ++k)
            if (measured[k] == 0 && (model.state(k) >> 23) >= rise)
                measured[k] = n;
    }

    // Off-time: off from zero, time to reach 1 - 1/e
    model.reset();
    model.set_state(8, 0);
    long n = 0;
    for (n = 1; n < 100000; ++n) {
        model.step(Sample{0, 0}, false, false);
        if (measured[8] == 0 && (model.state(8) >> 23) >= rise)
            measured[8] = n;
    }

    // Settle: wake after the long off time, time to fall to 1/e
    model.step(Sample{0, 0}, true, true);
    const uint64_t start = model.state(9) >> 23;
    CHECK(start > uint64_t(kBasisMax) - 2);
    for (n = 1; n < 100000 && measured[9] == 0; ++n) {
        model.step(Sample{0, 0}, true, true);
        if ((model.state(9) >> 23) <= uint64_t(0.36787944117144233 * start))
            measured[9] = n;
    }

    for (int k = 0; k < kStates; ++k) {
        double expected = microseconds[k] * 30.72;
        std::cout << " [S" << k + 1 << ": " << measured[k] << "/" << expected << "]";
        CHECK(measured[k] >= expected * 0.995 - 1 && measured[k] <= expected * 1.005 + 2);
    }
}

TEST(thermal_states_follow_heating)
{
    BranchParams params = default_params(3);
    BranchModel model;
    model.set_params(params);
    Sample x{5000, -2000};
    uint32_t u = params.q + ((5000u * 5000u + 2000u * 2000u) >> params.ps);

    uint64_t expected[kThermalPoles] = {};
    for (int n = 0; n < 500; ++n) {
        bool on = n % 100 < 60;
        BranchModel::Out out = model.step(x, on, on);
        for (int k = 0; k < kThermalPoles; ++k) {
            CHECK_EQ(out.basis[k], expected[k] >> 23);
            expected[k] = pole_step(expected[k], on ? int32_t(u) : 0, params.a[k], params.sh[k]);
            CHECK_EQ(model.state(k), expected[k]);
        }
    }
}

TEST(corrector_rounding)
{
    BranchModel model;
    BranchParams params = unity();
    model.set_params(params);

    // Unity weight passes every input through
    for (int16_t v : {int16_t(-32768), int16_t(-1), int16_t(0), int16_t(1), int16_t(32767)}) {
        BranchModel::Out out = model.step(Sample{v, int16_t(-v - 1)}, true, true);
        CHECK_EQ(out.ci, 65536);
        CHECK_EQ(out.cq, 0);
        CHECK_EQ(out.y.i, v);
        CHECK_EQ(out.y.q, -v - 1);
        CHECK(!out.saturated);
    }

    // c rounds half up: C = w1 * s1 with s1 = 65536, 65535, and w1 = -1
    params = BranchParams();
    params.wi[1] = 1;
    params.wq[1] = -1;
    model.set_params(params);
    model.set_state(0, uint64_t(65536) << 23);
    BranchModel::Out out = model.step(Sample{0, 0}, false, false);
    CHECK_EQ(out.ci, 1);
    CHECK_EQ(out.cq, 0);
    model.set_state(0, uint64_t(65535) << 23);
    out = model.step(Sample{0, 0}, false, false);
    CHECK_EQ(out.ci, 0);
    CHECK_EQ(out.cq, 0);
    params.wq[1] = -2;
    model.set_params(params);
    model.set_state(0, uint64_t(65537) << 23);
    out = model.step(Sample{0, 0}, false, false);
    CHECK_EQ(out.cq, -1);

    // y rounds half up: c = 0.5 gives 0.5 -> 1, -0.5 -> 0, 1.5 -> 2, -1.5 -> -1
    params = BranchParams();
    params.wi[0] = 32768;
    model.set_params(params);
    const int16_t inputs[] = {1, -1, 3, -3, 2};
    const int16_t outputs[] = {1, 0, 2, -1, 1};
    for (int n = 0; n < 5; ++n) {
        out = model.step(Sample{inputs[n], inputs[n]}, true, true);
        CHECK_EQ(out.ci, 32768);
        CHECK_EQ(out.y.i, outputs[n]);
        CHECK_EQ(out.y.q, outputs[n]);
    }

    // Complex product: c = 0.5 + 0.25j, x = 1000 - 200j
    params.wq[0] = 16384;
    model.set_params(params);
    out = model.step(Sample{1000, -200}, true, true);
    CHECK_EQ(out.y.i, 550);   // 500 + 50
    CHECK_EQ(out.y.q, 150);   // -100 + 250
}

TEST(corrector_saturation)
{
    BranchModel model;
    BranchParams params;

    // All weights and bases at the top: c saturates to 2^17 - 1
    for (int k = 0; k < kWeights; ++k) {
        params.wi[k] = 131071;
        params.wq[k] = 131071;
    }
    model.set_params(params);
    for (int k = 0; k < kStates; ++k)
        model.set_state(k, kStateMax);
    BranchModel::Out out = model.step(Sample{-32768, -32768}, true, true);
    CHECK_EQ(out.ci, 131071);
    CHECK_EQ(out.cq, 131071);
    // ti = 0, tq = -2 * 131071 * 32768
    CHECK_EQ(out.y.i, 0);
    CHECK_EQ(out.y.q, -32768);
    CHECK(out.saturated);

    // All weights at the bottom: c saturates to -2^17
    for (int k = 0; k < kWeights; ++k) {
        params.wi[k] = -131072;
        params.wq[k] = -131072;
    }
    model.set_params(params);
    for (int k = 0; k < kStates; ++k)
        model.set_state(k, kStateMax);
    out = model.step(Sample{-32768, 32767}, true, true);
    CHECK_EQ(out.ci, -131072);
    CHECK_EQ(out.cq, -131072);
    // ti = 2^32 + 131072 * 32767 saturates high
    CHECK_EQ(out.y.i, 32767);
    // tq = -131072 * 32767 + -131072 * -32768 = 131072 -> 2
    CHECK_EQ(out.y.q, 2);
    CHECK(out.saturated);

    // c = -2^17 alone with a full-scale input
    params = BranchParams();
    params.wi[0] = -131072;
    model.set_params(params);
    out = model.step(Sample{-32768, 32767}, true, true);
    CHECK_EQ(out.ci, -131072);
    CHECK_EQ(out.y.i, 32767);   // 2^32 / 2^16 = 65536
    CHECK_EQ(out.y.q, -32768);  // -65534 saturates
    CHECK(out.saturated);

    // Weights wider than 18 bits are cut to 18 bits
    params.wi[0] = 131072;
    model.set_params(params);
    CHECK_EQ(model.params().wi[0], -131072);
}

TEST(permit_zeroing)
{
    BranchParams params = default_params(1);
    BranchModel with_permit, without_permit;
    with_permit.set_params(params);
    without_permit.set_params(params);
    for (int n = 0; n < 300; ++n) {
        Sample x{int16_t(n * 97 - 15000), int16_t(12000 - n * 61)};
        bool on = n >= 20;
        BranchModel::Out a = with_permit.step(x, on, on);
        BranchModel::Out b = without_permit.step(x, on, false);
        CHECK_EQ(b.y.i, 0);
        CHECK_EQ(b.y.q, 0);
        CHECK(!b.saturated);
        CHECK_EQ(a.ci, b.ci);
        CHECK_EQ(a.cq, b.cq);
        if (on)
            CHECK(a.y != Sample{});
    }
    for (int k = 0; k < kStates; ++k)
        CHECK_EQ(with_permit.state(k), without_permit.state(k));
}
