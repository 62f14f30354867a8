// Model captures for the engine testbenches
#include "capture_source.hpp"

#include <cmath>
#include <cstdio>

#include "txc/io.hpp"
#include "txc/traffic.hpp"

using namespace txc;

namespace bench {

namespace {

constexpr double kPi = 3.14159265358979323846;

}  // namespace

BranchParams thermal_params(int branch)
{
    BranchParams params = default_params(branch);
    params.q = 49805;
    params.ps = 13;
    for (int k = 1; k < kWeights; ++k)
        params.wi[k] = params.wq[k] = 0;
    params.wi[0] = 60000;
    params.wq[0] = -9000;
    return params;
}

ObservationConfig nominal_observation(int delay, double fraction)
{
    ObservationConfig observation;
    observation.gain = 0.072;
    observation.delay = delay;
    observation.fraction = fraction;
    return observation;
}

uint32_t nominal_target_gain()
{
    return uint32_t(std::lround(0.85 * 0.072 * 1048576.0));
}

SourceConfig good_source(int branch, uint64_t seed)
{
    SourceConfig source;
    source.branch = branch;
    source.seed = seed;
    source.params = thermal_params(branch);
    source.observation = nominal_observation(24 + int(seed % 5), 0.1 + 0.13 * double(seed % 7));
    source.setup.branch = branch;
    source.setup.offset = 200 + int(seed % 11) * 97;
    return source;
}

SourceConfig same_path(const SourceConfig& earlier, uint64_t seed, int shift)
{
    SourceConfig source = good_source(earlier.branch, seed);
    source.params = earlier.params;
    source.observation = earlier.observation;
    source.observation.delay += shift;
    return source;
}

Capture make_capture(const SourceConfig& source)
{
    BranchModel model;
    model.set_params(source.params);
    Amplifier amplifier(source.amplifier);
    ObservationConfig observation_config = source.observation;
    observation_config.seed = source.seed * 7 + 3;
    ObservationPath observation(observation_config);
    CaptureUnit unit;
    CaptureSetup setup = source.setup;
    setup.branch = source.branch;
    unit.arm(setup);
    Random random(source.seed);

    // Shape white samples to about 18 MHz, rms 6000 per part
    double h[31], energy = 0.0;
    for (int m = 0; m < 31; ++m) {
        double x = m - 15;
        double sinc = x == 0.0 ? 0.6 : std::sin(0.6 * kPi * x) / (kPi * x);
        h[m] = sinc * (0.5 - 0.5 * std::cos(2.0 * kPi * (m + 1) / 32.0));
        energy += h[m] * h[m];
    }
    double raw_i[31] = {}, raw_q[31] = {};
    double scale = 6000.0 * std::sqrt(12.0 / energy);

    uint32_t words[ParamBanks::kWords];
    ParamBanks::params_to_words(source.params, words);
    if (source.dirty_copy) {
        for (int w = 0; w < ParamBanks::kWords; ++w) {
            bool pole = w < 10, shift = w >= 16 && w < 26;
            bool weight = w >= ParamBanks::kAddrWi && w < ParamBanks::kAddrWq + kWeights;
            if (pole || w == ParamBanks::kAddrQ)
                words[w] |= 1u << 17;
            else if (shift || w == ParamBanks::kAddrPs)
                words[w] |= 0x3FFE0;
            else if (!weight)
                words[w] = 0x3FFFF ^ uint32_t(w);
        }
    }
    int period = source.burst + source.burst / 2;
    for (int n = 0; n < 400000 && !unit.full(); ++n) {
        bool on = n % period < source.burst;
        for (int m = 30; m > 0; --m) {
            raw_i[m] = raw_i[m - 1];
            raw_q[m] = raw_q[m - 1];
        }
        raw_i[0] = (random.uniform() - 0.5) * scale;
        raw_q[0] = (random.uniform() - 0.5) * scale;
        double i = 0.0, q = 0.0;
        for (int m = 0; m < 31; ++m) {
            i += h[m] * raw_i[m];
            q += h[m] * raw_q[m];
        }
        Sample x = on ? Sample{int16_t(std::lround(i)), int16_t(std::lround(q))} : Sample();

        unit.reference(model, source.active_bank, x, on, on, n % period == 0, source.commits, words);
        BranchModel::Out out = model.step(x, on, on);
        Complex z = amplifier.step(Complex(out.y.i, out.y.q), on);
        unit.observe(observation.step(z));
    }
    return unit.take();
}

BufferImage buffer_image(const Capture& capture)
{
    BufferImage image;
    for (const ReferenceWord& word : capture.reference)
        image.reference.push_back(reference_word(word));
    for (const Sample& y : capture.observation)
        image.observation.push_back(observation_word(y));
    for (int address = 0; address < Capture::kMetaWords; ++address)
        image.meta.push_back(meta_word(capture, address));
    return image;
}

int64_t sum_word(const NormalSums& sums, int address)
{
    int index = 0;
    for (int j = 0; j < kWeights; ++j)
        for (int k = j; k < kWeights; ++k)
            if (index++ == address)
                return sums.matrix[j][k];
    if (address < 55 + kWeights)
        return sums.vector_i[address - 55];
    return sums.vector_q[address - 55 - kWeights];
}

std::string hex64(uint64_t value)
{
    char text[24];
    std::snprintf(text, sizeof text, "0x%016llx", static_cast<unsigned long long>(value));
    return text;
}

}  // namespace bench
