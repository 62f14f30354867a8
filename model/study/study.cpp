// Closed-loop study inputs and meters
#include "txc/study.hpp"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>

#include "txc/io.hpp"

namespace txc {

namespace {

constexpr double kPi = 3.14159265358979323846;

// Read the "key values" lines of a case file. The setter takes the values
// of one key and returns false for a key it does not know.
template <typename Setter>
bool read_settings(const std::string& path, std::string& error, Setter set)
{
    std::ifstream in(path);
    if (!in) {
        error = "cannot read " + path;
        return false;
    }
    std::string line;
    while (std::getline(in, line)) {
        size_t first = line.find_first_not_of(" \t\r");
        if (first == std::string::npos || line[first] == '#')
            continue;

        std::istringstream fields(line);
        std::string key, rest;
        fields >> key;
        bool ok = true;
        if (!set(key, fields, ok)) {
            error = path + ": unknown setting \"" + key + "\"";
            return false;
        }
        if (!ok || (fields >> rest)) {
            error = path + ": bad line \"" + line + "\"";
            return false;
        }
    }
    return true;
}

bool read_traffic(const std::string& path, StudyCases& cases, std::string& error)
{
    return read_settings(path, error, [&cases](const std::string& key, std::istream& fields, bool& ok) {
        if (key == "rms") ok = bool(fields >> cases.rms);
        else if (key == "target_gain") ok = bool(fields >> cases.target_gain);
        else if (key == "observation_gain") ok = bool(fields >> cases.observation_gain);
        else if (key == "peak_to_average_db") ok = bool(fields >> cases.peak_to_average);
        else if (key == "lead") ok = bool(fields >> cases.lead);
        else if (key == "hold") ok = bool(fields >> cases.hold);
        else if (key == "symbol_samples") ok = bool(fields >> cases.min_symbol >> cases.max_symbol);
        else if (key == "wake_probability") ok = bool(fields >> cases.wake_probability);
        else if (key == "select_latency") ok = bool(fields >> cases.select_latency);
        else if (key == "drive") {
            for (int b = 0; b < kBranches && ok; ++b)
                ok = bool(fields >> cases.drive[b]);
        } else {
            return false;
        }
        return true;
    });
}

bool read_schedule(const std::string& path, StudyCases& cases, std::string& error)
{
    ScheduleConfig& config = cases.schedule;
    bool read = read_settings(path, error, [&config](const std::string& key, std::istream& fields, bool& ok) {
        if (key == "branches") {
            unsigned mask = 0;
            ok = bool(fields >> std::hex >> mask >> std::dec);
            config.branches = uint8_t(mask);
        } else if (key == "wake_number") ok = bool(fields >> config.wake_number);
        else if (key == "pre_delay") ok = bool(fields >> config.pre_delay);
        else if (key == "settle") ok = bool(fields >> config.settle);
        else if (key == "timeout") ok = bool(fields >> config.timeout);
        else if (key == "offsets") {
            config.offset_count = 0;
            int value;
            while (ok && fields >> value) {
                ok = config.offset_count < kScheduleOffsets;
                if (ok)
                    config.offsets[config.offset_count++] = value;
            }
            fields.clear();
        } else {
            return false;
        }
        return true;
    });
    if (read && !schedule_config_valid(config)) {
        error = path + ": schedule out of range";
        return false;
    }
    return read;
}

bool read_amplifiers(const std::string& path, StudyCases& cases, std::string& error)
{
    bool seen_amplifier[kBranches] = {}, seen_observation[kBranches] = {};
    auto set = [&](const std::string& kind, std::istream& fields, bool& ok) {
        int b = -1;
        fields >> b;
        if (b < 0 || b >= kBranches) {
            ok = false;
            return true;
        }
        if (kind == "amplifier") {
            AmplifierConfig& a = cases.amplifier[b];
            double settle_us = 0.0, off_us = 0.0;
            ok = bool(fields >> a.gain_db >> a.phase_deg >> a.settle_gain_db >> a.settle_phase_deg >>
                      settle_us >> off_us >> a.quiescent_share >> a.am_pm_deg);
            a.settle_time_constant = settle_us * 1e-6;
            a.off_time_constant = off_us * 1e-6;
            a.thermal.clear();
            ThermalComponent component;
            double us = 0.0;
            while (ok && (fields >> us >> component.gain_db >> component.phase_deg)) {
                component.time_constant = us * 1e-6;
                a.thermal.push_back(component);
            }
            fields.clear();
            ok = ok && !a.thermal.empty();
            a.reference_input_power = 2.0 * cases.rms * cases.rms;
            a.reference_power = a.reference_input_power * cases.target_gain * cases.target_gain;
            seen_amplifier[b] = true;
        } else if (kind == "observation") {
            ObservationConfig& o = cases.observation[b];
            double angle = 0.0;
            unsigned long long seed = 0;
            ok = bool(fields >> o.delay >> o.fraction >> angle >> o.noise_rms >> seed);
            o.gain = std::polar(cases.observation_gain, angle * kPi / 180.0);
            o.seed = seed;
            seen_observation[b] = true;
        } else {
            return false;
        }
        return true;
    };
    if (!read_settings(path, error, set))
        return false;

    for (int b = 0; b < kBranches; ++b) {
        if (!seen_amplifier[b] || !seen_observation[b]) {
            error = path + ": branch " + std::to_string(b) + " is missing";
            return false;
        }
    }
    return true;
}

}  // namespace

bool read_study_cases(const std::string& dir, StudyCases& cases, std::string& error)
{
    if (!read_traffic(dir + "/closed_loop_traffic.txt", cases, error) ||
        !read_schedule(dir + "/closed_loop_schedule.txt", cases, error) ||
        !read_amplifiers(dir + "/closed_loop_amplifier.txt", cases, error))
        return false;

    std::string path = dir + "/closed_loop_params.txt";
    std::ifstream in(path);
    std::vector<BranchParams> params;
    if (!in || !read_params(in, params, error) || params.size() != size_t(kBranches)) {
        error = path + ": " + (error.empty() ? "expected eight branches" : error);
        return false;
    }
    for (int b = 0; b < kBranches; ++b)
        cases.initial[b] = params[size_t(b)];
    return true;
}

uint32_t target_gain_field(const StudyCases& cases)
{
    return uint32_t(std::lround(cases.target_gain * cases.observation_gain * 1048576.0));
}

BranchSetup make_setup(int branch, const StudyCases& cases)
{
    BranchSetup setup;
    setup.branch = branch;
    setup.initial = cases.initial[branch];
    setup.amplifier = cases.amplifier[branch];
    setup.observation = cases.observation[branch];

    // The engine aims y at Gt x, so the PA output aims at Gt / g x
    setup.target = (target_gain_field(cases) / 1048576.0) / setup.observation.gain;
    double mean_power = setup.amplifier.reference_input_power * cases.drive[branch] * cases.drive[branch];
    setup.mean_u = setup.initial.q + std::ldexp(mean_power, -int(setup.initial.ps));
    return setup;
}

// Band-limit to about 18 MHz, like a 20 MHz carrier
std::vector<double> shaping_filter()
{
    const int taps = 31;
    std::vector<double> h(taps);
    double energy = 0.0;
    for (int m = 0; m < taps; ++m) {
        double x = m - (taps - 1) / 2.0;
        double sinc = x == 0.0 ? 0.6 : std::sin(0.6 * kPi * x) / (kPi * x);
        double window = 0.5 - 0.5 * std::cos(2.0 * kPi * (m + 1) / (taps + 1));
        h[size_t(m)] = sinc * window;
        energy += h[size_t(m)] * h[size_t(m)];
    }
    for (double& v : h)
        v /= std::sqrt(energy);
    return h;
}

namespace {

TrafficGen::Config traffic_config(const StudyCases& cases)
{
    TrafficGen::Config config;
    config.min_symbol_groups = cases.min_symbol;
    config.max_symbol_groups = cases.max_symbol;
    config.wake_probability = cases.wake_probability;
    config.amplitude_rms = cases.rms;
    config.zero_empty = true;
    return config;
}

}  // namespace

// The peak limit stands for the baseband's crest-factor reduction and leaves
// the corrector output 2.9 dB of headroom for the pre-gain at the highest drive.
StudyTraffic::StudyTraffic(uint64_t seed, const StudyCases& cases)
    : generator_(seed, traffic_config(cases)), filter_(shaping_filter())
{
    std::copy(cases.drive, cases.drive + kBranches, drive_);
    peak_ = std::pow(10.0, cases.peak_to_average / 20.0) * cases.rms * std::sqrt(2.0);
    half_ = int(filter_.size()) / 2;
}

Group StudyTraffic::next()
{
    // Keep the raw groups from n - half to n + half
    while (int64_t(raw_.size()) + base_ <= index_ + half_)
        raw_.push_back(generator_.next());

    // Shape each branch, scale its drive, limit its peaks and keep empty
    // symbols at zero
    const Group& centre = raw_[size_t(index_ - base_)];
    Group out;
    out.payload = centre.payload;
    for (int b = 0; b < kBranches; ++b) {
        double sum_i = 0.0, sum_q = 0.0;
        for (int m = 0; m < int(filter_.size()); ++m) {
            int64_t index = index_ + half_ - m;
            if (index < 0)
                continue;
            const Sample& s = raw_[size_t(index - base_)].s[b];
            sum_i += filter_[size_t(m)] * s.i;
            sum_q += filter_[size_t(m)] * s.q;
        }
        double scale = ((centre.payload >> b) & 1) ? drive_[b] : 0.0;
        double magnitude = std::hypot(sum_i, sum_q);
        if (magnitude > peak_)
            scale *= peak_ / magnitude;
        out.s[b] = Sample{int16_t(std::nearbyint(sum_i * scale)), int16_t(std::nearbyint(sum_q * scale))};
    }

    ++index_;
    while (base_ < index_ - half_) {
        raw_.pop_front();
        ++base_;
    }
    return out;
}

bool WakeMeter::measured(int64_t n, bool on, bool permit) const
{
    int wake = wakes + (on && !last_on);
    int64_t start = on && !last_on ? n : rise;
    return on && permit && n >= start + kStudySettle && wake >= first_wake && wake <= last_wake;
}

void WakeMeter::step(int64_t n, bool on, bool permit, Complex x, Complex z, Complex target)
{
    if (on && !last_on) {
        ++wakes;
        rise = n;
        wake_db.push_back(0.0f);
        wake_deg.push_back(0.0f);
        wake_rise.push_back(n);
        wake_off.push_back(n - fall);
        wake_db_at.push_back(0);
        wake_deg_at.push_back(0);
    }
    if (!on && last_on)
        fall = n;
    last_on = on;
    if (!on || !permit || n < rise + kStudySettle) {
        count = 0;
        sum_zx = 0.0;
        sum_xx = 0.0;
        return;
    }

    sum_zx += z * std::conj(x);
    sum_xx += std::norm(x);
    if (++count < kStudyBlock)
        return;
    Complex g = sum_zx / (sum_xx * target);
    count = 0;
    sum_zx = 0.0;
    sum_xx = 0.0;

    double db = 20.0 * std::log10(std::abs(g));
    double deg = std::arg(g) * 180.0 / kPi;
    if (std::fabs(db) > std::fabs(wake_db.back())) {
        wake_db.back() = float(db);
        wake_db_at.back() = int(n - rise);
    }
    if (std::fabs(deg) > std::fabs(wake_deg.back())) {
        wake_deg.back() = float(deg);
        wake_deg_at.back() = int(n - rise);
    }
    if (wakes >= first_wake && wakes <= last_wake) {
        int bin = 0;
        while (bin < kBins - 1 && n - rise >= (int64_t(kStudySettle) << (bin + 1)))
            ++bin;
        bin_sum[bin] += db;
        bin_count[bin] += 1;
        if (std::fabs(db) > std::fabs(bin_worst[bin]))
            bin_worst[bin] = db;
        ++blocks;
        low_db = std::min(low_db, db);
        high_db = std::max(high_db, db);
        low_deg = std::min(low_deg, deg);
        high_deg = std::max(high_deg, deg);
    }
}

double WakeMeter::worst_db() const { return std::max(std::fabs(low_db), std::fabs(high_db)); }
double WakeMeter::worst_deg() const { return std::max(std::fabs(low_deg), std::fabs(high_deg)); }

WakeMeter run_static(const LoopTraffic& traffic, const BranchSetup& setup, Complex constant, int first_wake,
                     int last_wake)
{
    int b = setup.branch;
    BranchParams params = setup.initial;
    params.wi[0] = int32_t(std::lround(constant.real() * 65536.0));
    params.wq[0] = int32_t(std::lround(constant.imag() * 65536.0));
    BranchModel model;
    model.set_params(params);
    Amplifier amplifier(setup.amplifier);
    WakeMeter meter;
    meter.first_wake = first_wake;
    meter.last_wake = last_wake;
    for (size_t n = 0; n < traffic.size(); ++n) {
        bool on = (traffic.en[n] >> b) & 1;
        bool permit = (traffic.permit[n] >> b) & 1;
        const Sample& x = traffic.x[b][n];
        BranchModel::Out out = model.step(x, on, permit);
        Complex z = amplifier.step(Complex(out.y.i, out.y.q), on);
        meter.step(int64_t(n), on, permit, Complex(x.i, x.q), z, setup.target);
    }
    return meter;
}

StaticBaseline static_baseline(const LoopTraffic& traffic, const BranchSetup& setup, int first_wake, int last_wake)
{
    Complex nominal(setup.initial.wi[0] / 65536.0, setup.initial.wq[0] / 65536.0);
    WakeMeter first = run_static(traffic, setup, nominal, first_wake, last_wake);
    double middle_db = 0.5 * (first.low_db + first.high_db);
    double middle_deg = 0.5 * (first.low_deg + first.high_deg);

    StaticBaseline baseline;
    baseline.constant = nominal * std::polar(std::pow(10.0, -middle_db / 20.0), -middle_deg * kPi / 180.0);
    baseline.meter = run_static(traffic, setup, baseline.constant, first_wake, last_wake);
    return baseline;
}

}  // namespace txc
