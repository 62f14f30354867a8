// Closed-loop study
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstddef>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <mutex>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

#include "lms/capture.hpp"
#include "lms/engine.hpp"
#include "lms/schedule.hpp"
#include "pa/amplifier.hpp"
#include "pa/observation.hpp"
#include "txc/banks.hpp"
#include "txc/branch.hpp"
#include "txc/io.hpp"
#include "txc/sequencer.hpp"
#include "txc/study.hpp"
#include "txc/traffic.hpp"

using namespace txc;

namespace {

constexpr double kPi = 3.14159265358979323846;
constexpr int kBoundPasses = 3;

std::mutex print_mutex;

void say(const char* format, ...) __attribute__((format(printf, 1, 2)));
void say(const char* format, ...)
{
    std::lock_guard<std::mutex> lock(print_mutex);
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    va_end(args);
    std::fflush(stdout);
}

[[noreturn]] void give_up(const std::string& message)
{
    std::fprintf(stderr, "closed_loop: %s\n", message.c_str());
    std::exit(2);
}

FILE* open_output(const std::string& path)
{
    FILE* out = std::fopen(path.c_str(), "w");
    if (!out)
        give_up("cannot write " + path);
    return out;
}

StudyCases read_cases(const std::string& dir)
{
    StudyCases cases;
    std::string error;
    if (!read_study_cases(dir, cases, error))
        give_up(error);
    return cases;
}

struct Planned {
    int branch;
    int64_t arm;
    CaptureSetup setup;
    int64_t first = -1;
    int64_t filled = -1;
    int64_t ended = -1;  // filled, cancelled or skipped
    int64_t commit = -1;
    bool timed = false;    // the fit started before the traffic ended
    uint8_t kind = 0;      // timed as a full (0), tracked (1) or retried (2) fit
};

LoopTraffic make_traffic(uint64_t seed, const StudyCases& cases)
{
    StudyTraffic traffic(seed, cases);
    Sequencer sequencer;
    sequencer.set_lead(cases.lead);
    sequencer.set_hold(cases.hold);
    sequencer.set_armed(true);

    // Run until every branch has finished its last measured wake
    LoopTraffic out;
    int wakes[kBranches] = {};
    uint8_t last_en = 0;
    for (int64_t g = 0;; ++g) {
        Group group = traffic.next();
        for (int b = 0; b < kBranches; ++b)
            out.x[b].push_back(group.s[b]);

        bool start = group.payload & kStartFlag;
        Sequencer::CycleOut cycle[kCyclesPerGroup];
        for (int c = 0; c < kCyclesPerGroup; ++c)
            cycle[c] = sequencer.step(true, c, start, uint8_t(group.payload & 0xFF));
        if (g < kLookaheadGroups)
            continue;
        out.en.push_back(cycle[0].en);
        out.permit.push_back(cycle[0].permit);
        out.start.push_back(cycle[0].start);

        uint8_t rise = cycle[0].en & uint8_t(~last_en);
        last_en = cycle[0].en;
        int least = 1 << 30;
        for (int b = 0; b < kBranches; ++b) {
            wakes[b] += (rise >> b) & 1;
            least = std::min(least, wakes[b]);
        }
        if (out.en.size() % 307200 == 0)
            say("traffic: %.0f ms, fewest wakes on a branch %d\n", out.en.size() / 30720.0, least);
        if (least > kStudyLastWake + 1)
            break;
    }

    // Drop the samples still in the lookahead
    for (int b = 0; b < kBranches; ++b)
        out.x[b].resize(out.size());
    return out;
}

// Captures as the hardware schedule takes them, with one fit while the
// next capture fills
using FitKinds = std::vector<uint8_t>[kBranches];  // kind of every fit of each branch

std::vector<Planned> plan_captures(const LoopTraffic& traffic, const LmsEngine& engine, int64_t fit_cycles,
                                   const StudyCases& cases, const FitKinds& known)
{
    std::vector<Planned> plan;
    CaptureSchedule schedule;
    if (!schedule.start(cases.schedule))
        give_up("the schedule does not start");

    // Time each fit by its kind as the last pass found it. A fit beyond that
    // is taken as tracked from the second fit of the branch on.
    int fits_started[kBranches] = {};
    auto fit_samples = [&](int branch, uint8_t& kind) {
        size_t k = size_t(fits_started[branch]);
        if (k < known[branch].size())
            kind = known[branch][k];
        else
            kind = engine.config().track_located && k > 0;
        int64_t cycles = fit_cycles ? fit_cycles : engine.cycles(kind > 0, kind > 1);
        return (cycles + 1) / 2;
    };
    CaptureUnit units[kBranches];
    BranchModel idle;
    int free_buffers = 2;
    std::vector<size_t> waiting;  // filled, not yet fitted
    int64_t engine_free = 0;
    bool fitting = false;
    size_t fitting_index = 0;
    int64_t select_change = -cases.select_latency;
    bool window_done = false;
    size_t current = 0;

    for (int64_t n = 0; n < int64_t(traffic.size()); ++n) {
        // Finish a fit, which frees its buffer, then start the next one
        if (fitting && n >= engine_free) {
            plan[fitting_index].commit = n;
            fitting = false;
            ++free_buffers;
        }
        if (!fitting && !waiting.empty()) {
            fitting_index = waiting.front();
            waiting.erase(waiting.begin());
            Planned& entry = plan[fitting_index];
            engine_free = n + fit_samples(entry.branch, entry.kind);
            entry.timed = true;
            ++fits_started[entry.branch];
            fitting = true;
        }

        CaptureSchedule::Inputs in;
        in.on = traffic.en[size_t(n)];
        in.select_seen = n >= select_change + cases.select_latency;
        in.buffer_free = free_buffers > 0;
        in.observation_done = window_done;
        CaptureSchedule::Outputs out = schedule.step(in);
        if (out.select_change)
            select_change = n;
        if (out.wait_started) {
            Planned entry;
            entry.branch = out.setup.branch;
            entry.arm = n;
            entry.setup = out.setup;
            plan.push_back(entry);
            current = plan.size() - 1;
            units[entry.branch].arm(entry.setup);
        }
        if (out.trigger) {
            plan[current].first = n;
            --free_buffers;
            window_done = false;
        }
        if (out.skipped || out.cancelled) {
            units[plan[current].branch].cancel();
            plan[current].ended = n;
            if (out.cancelled)
                ++free_buffers;
        }
        if (out.filled) {
            plan[current].filled = n;
            plan[current].ended = n;
            waiting.push_back(current);
        }

        // Every unit follows its own branch so that it knows the enable state
        for (int b = 0; b < kBranches; ++b) {
            units[b].reference(idle, 0, Sample(), (traffic.en[size_t(n)] >> b) & 1, false, false);
            units[b].observe(Sample());
        }
        if (!plan.empty() && units[plan[current].branch].full()) {
            units[plan[current].branch].take();
            window_done = true;
        }
    }
    return plan;
}

double time_constant(uint32_t a, uint32_t sh)
{
    return std::ldexp(1.0, int(17 + sh)) / a / kSampleRate;
}

// Built-in definitions from which --write-cases makes the case files
StudyCases builtin_cases()
{
    StudyCases cases;
    ScheduleConfig& schedule = cases.schedule;
    // Offset 0 starts a capture on the wake sample itself, so the fit sees
    // the fast states move from their off values. It takes two entries of
    // the table, and 1 ms is left out.
    static const double kOffsetsUs[] = {0, 0, 1, 3, 10, 30, 100, 300};
    schedule.offset_count = 8;
    for (int k = 0; k < schedule.offset_count; ++k)
        schedule.offsets[k] = int(std::ceil(kOffsetsUs[k] * 30.72));

    double reference_input_power = 2.0 * cases.rms * cases.rms;
    for (int b = 0; b < kBranches; ++b) {
        BranchParams& initial = cases.initial[b];
        initial = default_params(b);
        std::vector<double> poles;
        for (int k = 0; k < kThermalPoles; ++k)
            poles.push_back(time_constant(initial.a[k], initial.sh[k]));
        AmplifierConfig& amplifier = cases.amplifier[b];
        amplifier = synthetic_amplifier(b, reference_input_power, cases.target_gain, poles);

        ObservationConfig& observation = cases.observation[b];
        observation.delay = 18 + 2 * b;
        observation.fraction = 0.13 + 0.11 * b;
        observation.gain = std::polar(cases.observation_gain, (25.0 + 37.0 * b) * kPi / 180.0);
        observation.noise_rms = 3.0;
        observation.seed = 1000 + uint64_t(b);

        // Heating input in the amplifier's own proportion of quiescent to
        // output power, with the shift that puts u nearest 2^16 at this drive
        double share = amplifier.quiescent_share;
        double mean_power = reference_input_power * cases.drive[b] * cases.drive[b];
        double best = 1e9;
        for (uint32_t ps = 0; ps < 32; ++ps) {
            double q = std::nearbyint(share / (1.0 - share) * std::ldexp(reference_input_power, -int(ps)));
            double u = q + std::ldexp(mean_power, -int(ps));
            if (q > 131071.0 || std::fabs(std::log2(u / 65536.0)) >= best)
                continue;
            best = std::fabs(std::log2(u / 65536.0));
            initial.ps = ps;
            initial.q = uint32_t(q);
        }

        // Cold start: only w[0], at the nominal pre-gain
        uint32_t gt = target_gain_field(cases);
        Complex target = (gt / 1048576.0) / observation.gain;
        Complex nominal = std::polar(std::pow(10.0, amplifier.gain_db / 20.0),
                                     amplifier.phase_deg * kPi / 180.0);
        Complex c0 = target / nominal;
        for (int k = 0; k < kWeights; ++k)
            initial.wi[k] = initial.wq[k] = 0;
        initial.wi[0] = int32_t(std::lround(c0.real() * 65536.0));
        initial.wq[0] = int32_t(std::lround(c0.imag() * 65536.0));
    }
    return cases;
}

void write_cases(const std::string& dir)
{
    StudyCases cases = builtin_cases();
    const char* tool = "closed_loop --write-cases";

    std::string path = dir + "/closed_loop_traffic.txt";
    FILE* out = open_output(path);
    std::fprintf(out, "# Traffic and sequencer settings of the closed-loop study, written by %s\n", tool);
    std::fprintf(out, "rms %.17g\ntarget_gain %.17g\nobservation_gain %.17g\n", cases.rms,
                 cases.target_gain, cases.observation_gain);
    std::fprintf(out, "peak_to_average_db %.17g\nlead %d\nhold %d\n", cases.peak_to_average, cases.lead,
                 cases.hold);
    std::fprintf(out, "symbol_samples %d %d\nwake_probability %.17g\nselect_latency %d\ndrive",
                 cases.min_symbol, cases.max_symbol, cases.wake_probability, cases.select_latency);
    for (int b = 0; b < kBranches; ++b)
        std::fprintf(out, " %.17g", cases.drive[b]);
    std::fprintf(out, "\n");
    std::fclose(out);

    path = dir + "/closed_loop_schedule.txt";
    out = open_output(path);
    const ScheduleConfig& schedule = cases.schedule;
    std::fprintf(out, "# Capture schedule registers of the closed-loop study, written by %s\n", tool);
    std::fprintf(out, "branches %02x\nwake_number %d\npre_delay %d\nsettle %d\ntimeout %d\noffsets",
                 schedule.branches, schedule.wake_number, schedule.pre_delay, schedule.settle,
                 schedule.timeout);
    for (int k = 0; k < schedule.offset_count; ++k)
        std::fprintf(out, " %d", schedule.offsets[k]);
    std::fprintf(out, "\n");
    std::fclose(out);

    path = dir + "/closed_loop_amplifier.txt";
    out = open_output(path);
    std::fprintf(out, "# Synthetic amplifiers and observation paths of the closed-loop study, written by %s\n", tool);
    std::fprintf(out, "# amplifier b gain_db phase_deg settle_db settle_deg settle_us off_us quiescent am_pm_deg, then us dB deg of each thermal component\n");
    std::fprintf(out, "# observation b delay fraction angle_deg noise_rms seed\n");
    for (int b = 0; b < kBranches; ++b) {
        const AmplifierConfig& a = cases.amplifier[b];
        std::fprintf(out, "amplifier %d %.17g %.17g %.17g %.17g %.17g %.17g %.17g %.17g", b, a.gain_db,
                     a.phase_deg, a.settle_gain_db, a.settle_phase_deg, a.settle_time_constant * 1e6,
                     a.off_time_constant * 1e6, a.quiescent_share, a.am_pm_deg);
        for (const ThermalComponent& component : a.thermal)
            std::fprintf(out, " %.17g %.17g %.17g", component.time_constant * 1e6, component.gain_db,
                         component.phase_deg);
        std::fprintf(out, "\n");
    }
    for (int b = 0; b < kBranches; ++b) {
        const ObservationConfig& o = cases.observation[b];
        std::fprintf(out, "observation %d %d %.17g %.17g %.17g %llu\n", b, o.delay, o.fraction,
                     std::arg(o.gain) * 180.0 / kPi, o.noise_rms, (unsigned long long)o.seed);
    }
    std::fclose(out);

    path = dir + "/closed_loop_params.txt";
    std::ofstream params_out(path);
    if (!params_out)
        give_up("cannot write " + path);
    params_out << "# Cold-start parameter set of the closed-loop study, written by " << tool << "\n";
    write_params(params_out, std::vector<BranchParams>(cases.initial, cases.initial + kBranches));
    if (!params_out)
        give_up("cannot write " + path);
}

struct FitRecord {
    int64_t first = 0;   // first reference sample
    int offset = 0;
    int64_t filled = 0;
    int64_t commit = -1;
    FitStatus status = FitStatus::NoLag;
    int used = 0;
    double error_db = 0.0;
    bool written = false;
    int position = 0;          // the fit interpolated at
    int capture_position = 0;  // of this capture alone
};

struct AdaptiveResult {
    WakeMeter meter;
    std::vector<FitRecord> fit_log;
    int fits = 0, fits_measured = 0, accepted = 0, refused = 0;
    int status_count[kFitStatuses] = {};
    int plan_mismatch = 0;
    int timing_mismatch = 0;  // fits timed as another kind than they turned out
    int retried = 0;
    std::vector<uint8_t> fit_kinds;
    int saturated = 0;
    double first_error_db = 0.0, last_error_db = 0.0;
    BranchParams final_params;
};

struct BoundResult {
    WakeMeter meter;
    double largest = 0.0;  // largest weight part, 2^-16 units
};

struct BranchResult {
    BranchSetup setup;
    AdaptiveResult engine;
    BoundResult bound;
    WakeMeter baseline;
};

// Solves a real symmetric system for a complex right-hand side, scaled to a
// unit diagonal and eliminated with partial pivoting in long double
std::vector<Complex> solve_dense(std::vector<std::vector<long double>> m,
                                 std::vector<std::complex<long double>> r)
{
    size_t size = r.size();
    std::vector<long double> unit(size);
    for (size_t i = 0; i < size; ++i)
        unit[i] = 1.0L / std::sqrt(m[i][i]);
    for (size_t i = 0; i < size; ++i) {
        for (size_t j = 0; j < size; ++j)
            m[i][j] *= unit[i] * unit[j];
        r[i] *= unit[i];
    }
    for (size_t i = 0; i < size; ++i) {
        size_t pivot = i;
        for (size_t k = i + 1; k < size; ++k)
            if (std::fabs(m[k][i]) > std::fabs(m[pivot][i]))
                pivot = k;
        std::swap(m[i], m[pivot]);
        std::swap(r[i], r[pivot]);
        for (size_t k = 0; k < size; ++k) {
            if (k == i)
                continue;
            long double factor = m[k][i] / m[i][i];
            for (size_t j = 0; j < size; ++j)
                m[k][j] -= factor * m[i][j];
            r[k] -= factor * r[i];
        }
    }
    std::vector<Complex> w(size);
    for (size_t i = 0; i < size; ++i) {
        std::complex<long double> v = r[i] / m[i][i] * unit[i];
        w[i] = Complex(double(v.real()), double(v.imag()));
    }
    return w;
}

// Best fixed weights: least squares of the pre-gain against the target over
// the measured samples of wakes 200 to 400, with the amplifier's true gain
// and floating-point weights. Each pass refits with the heating of the last.
BoundResult run_bound(const LoopTraffic& traffic, const BranchSetup& setup, Complex constant)
{
    int b = setup.branch;
    std::vector<Complex> w(kWeights, 0.0);
    w[0] = constant;
    BoundResult result;
    for (int pass = 0; pass <= kBoundPasses; ++pass) {
        BranchModel model;
        model.set_params(setup.initial);
        Amplifier amplifier(setup.amplifier);
        WakeMeter meter;
        std::vector<std::vector<long double>> matrix(kWeights, std::vector<long double>(kWeights));
        std::vector<std::complex<long double>> vector(kWeights);
        for (size_t n = 0; n < traffic.size(); ++n) {
            bool on = (traffic.en[n] >> b) & 1;
            bool permit = (traffic.permit[n] >> b) & 1;
            const Sample& xs = traffic.x[b][n];
            BranchModel::Out out = model.step(xs, on, permit);
            double phi[kWeights];
            std::array<uint32_t, kStates> basis;
            std::copy(out.basis, out.basis + kStates, basis.begin());
            Complex c = 0.0;
            for (int k = 0; k < kWeights; ++k) {
                phi[k] = LmsEngine::basis(basis, k) / 131072.0;
                c += w[size_t(k)] * phi[k];
            }
            Complex x(xs.i, xs.q);
            Complex t = permit ? c * x : 0.0;
            Complex z = amplifier.step(t, on);
            bool use = meter.measured(int64_t(n), on, permit) && std::norm(x) > 0.0;
            meter.step(int64_t(n), on, permit, x, z, setup.target);
            if (!use)
                continue;

            // Gain seen by this sample, AM-PM included
            Complex h = z / t;
            double weight = std::norm(x) * std::norm(h);
            Complex goal = setup.target / h;
            for (int i = 0; i < kWeights; ++i) {
                for (int j = 0; j < kWeights; ++j)
                    matrix[size_t(i)][size_t(j)] += weight * phi[i] * phi[j];
                vector[size_t(i)] += std::complex<long double>(weight * phi[i] * goal);
            }
        }
        result.meter = meter;
        if (pass < kBoundPasses)
            w = solve_dense(matrix, vector);
    }
    for (const Complex& v : w)
        result.largest = std::max({result.largest, std::fabs(v.real()) * 65536.0, std::fabs(v.imag()) * 65536.0});
    return result;
}

// Floating-point solve of the engine's own sums, as a reference for the
// fixed-point Gauss-Seidel
bool exact_solve = false;

// Chance per capture that the observation window moves to the other of its
// two opening samples, as the clk_bb to clk_obs crossing can
double window_jitter = 0.0;

void solve_sums(const NormalSums& sums, int ridge_shift, BranchParams& params)
{
    std::vector<std::vector<long double>> matrix(kWeights, std::vector<long double>(kWeights));
    std::vector<std::complex<long double>> vector(kWeights);
    long double ridge = std::ldexp((long double)sums.matrix[0][0], -ridge_shift);
    for (int j = 0; j < kWeights; ++j) {
        for (int k = 0; k < kWeights; ++k)
            matrix[size_t(j)][size_t(k)] = sums.matrix[j][k] + (j == k ? ridge : 0.0L);
        vector[size_t(j)] = std::complex<long double>(sums.vector_i[j], sums.vector_q[j]) * 65536.0L +
                            ridge * std::complex<long double>(params.wi[j], params.wq[j]);
    }
    std::vector<Complex> w = solve_dense(matrix, vector);
    for (int k = 0; k < kWeights; ++k) {
        params.wi[k] = int32_t(std::max(-131072.0, std::min(131071.0, std::nearbyint(w[size_t(k)].real()))));
        params.wq[k] = int32_t(std::max(-131072.0, std::min(131071.0, std::nearbyint(w[size_t(k)].imag()))));
    }
}

double decibels(int64_t energy, int64_t reference)
{
    return 10.0 * std::log10(std::max<double>(double(energy), 1.0) / std::max<double>(double(reference), 1.0));
}

void run_engine(const LoopTraffic& traffic, const std::vector<Planned>& plan, const LmsConfig& config,
                const BranchSetup& setup, AdaptiveResult& result)
{
    int b = setup.branch;
    LmsEngine engine(config);

    ParamBanks banks;
    banks.load(0, setup.initial);
    banks.load(1, setup.initial);
    banks.reset();
    BranchModel model;
    model.set_params(banks.to_params());
    Amplifier amplifier(setup.amplifier);
    ObservationPath observation(setup.observation);
    CaptureUnit unit;

    std::vector<const Planned*> mine;
    for (const Planned& entry : plan)
        if (entry.branch == b)
            mine.push_back(&entry);
    size_t next_arm = 0, next_end = 0, next_commit = 0;
    const Planned* armed = nullptr;
    Random jitter(setup.observation.seed * 7919 + 1);
    bool late = false;
    FitResult pending;
    int reported = 0;

    for (size_t n = 0; n < traffic.size(); ++n) {
        bool on = (traffic.en[n] >> b) & 1;
        bool permit = (traffic.permit[n] >> b) & 1;
        bool start = traffic.start[n];
        const Sample& x = traffic.x[b][n];

        // Swap at the symbol start unless a capture holds it
        if (start && banks.symbol_start())
            model.set_params(banks.to_params());

        if (next_arm < mine.size() && mine[next_arm]->arm == int64_t(n)) {
            armed = mine[next_arm++];
            unit.arm(armed->setup);
        }
        unit.reference(model, banks.active(), x, on, permit, start);

        BranchModel::Out out = model.step(x, on, permit);
        result.saturated += out.saturated;
        Complex z = amplifier.step(Complex(out.y.i, out.y.q), on);
        unit.observe(observation.step(z));

        // Hold swaps as the schedule does, from the first reference sample
        // to the sample at which it sees the window filled
        bool hold = false;
        while (next_end < mine.size() && mine[next_end]->ended >= 0 && mine[next_end]->ended < int64_t(n))
            ++next_end;
        if (next_end < mine.size()) {
            const Planned* entry = mine[next_end];
            hold = entry->first >= 0 && entry->first <= int64_t(n) &&
                   (entry->ended < 0 || int64_t(n) < entry->ended);
            if (entry->ended == int64_t(n) && entry->filled < 0)
                unit.cancel();
        }
        banks.hold_swap(hold);

        // Fit as soon as the capture is full, commit when the engine would finish
        if (unit.full()) {
            Capture capture = unit.take();

            // Open the window one sample late. The last word is then left at
            // zero, and only the outermost tap of the last used sample reads it.
            if (window_jitter > 0.0 && jitter.uniform() < window_jitter)
                late = !late;
            if (late) {
                capture.observation.erase(capture.observation.begin());
                capture.observation.push_back(Sample());
            }
            if (!armed || capture.first_sample != armed->first)
                ++result.plan_mismatch;
            pending = engine.fit(capture);
            uint8_t kind = uint8_t(pending.tracked + pending.retried);
            if (armed && armed->timed && armed->kind != kind)
                ++result.timing_mismatch;
            result.fit_kinds.push_back(kind);
            result.retried += pending.retried;
            if (exact_solve && pending.status == FitStatus::Ok) {
                pending.params = capture.params;
                solve_sums(engine.sums(b), config.ridge_shift, pending.params);
            }
            ++result.fits;
            ++result.status_count[int(pending.status)];
            FitRecord record;
            record.first = capture.first_sample;
            record.offset = capture.offset;
            record.filled = int64_t(n);
            record.status = pending.status;
            record.used = pending.used;
            record.error_db = decibels(pending.error, pending.target_energy);
            record.position = pending.position;
            record.capture_position = pending.alignment.position;
            result.fit_log.push_back(record);
            if (pending.used >= config.min_samples) {
                double error_db = decibels(pending.error, pending.target_energy);
                if (result.fits_measured++ == 0)
                    result.first_error_db = error_db;
                result.last_error_db = error_db;
            }
        }
        while (next_commit < mine.size() && mine[next_commit]->commit < 0 &&
               (mine[next_commit]->filled < 0 && mine[next_commit]->ended >= 0))
            ++next_commit;
        if (next_commit < mine.size() && mine[next_commit]->commit == int64_t(n)) {
            ++next_commit;
            if (!result.fit_log.empty())
                result.fit_log.back().commit = int64_t(n);
            if (pending.status == FitStatus::Ok) {
                if (LmsEngine::write(banks, pending.params)) {
                    ++result.accepted;
                    if (!result.fit_log.empty())
                        result.fit_log.back().written = true;
                } else {
                    ++result.refused;
                }
            }
        }

        result.meter.step(int64_t(n), on, permit, Complex(x.i, x.q), z, setup.target);
        if (result.meter.wakes >= reported + 100 && reported < kStudyLastWake) {
            reported += 100;
            say("branch %d engine: wake %d, %d fits, capture error %.1f dB\n", b, reported,
                result.fits, result.last_error_db);
        }
    }
    result.final_params = banks.to_params();
}

void run_branch_engine(const LoopTraffic& traffic, const std::vector<Planned>& plan, const LmsConfig& config,
                       const StudyCases& cases, int b, BranchResult& result)
{
    result.setup = make_setup(b, cases);
    result.engine = AdaptiveResult();
    run_engine(traffic, plan, config, result.setup, result.engine);
}

void run_branch_baseline(const LoopTraffic& traffic, int b, bool with_bound, BranchResult& result)
{
    StaticBaseline baseline = static_baseline(traffic, result.setup, kStudyFirstWake, kStudyLastWake);
    result.baseline = baseline.meter;
    if (with_bound) {
        say("branch %d: fitting the best fixed weights\n", b);
        result.bound = run_bound(traffic, result.setup, baseline.constant);
    }
    say("branch %d: done\n", b);
}

int option_value(int argc, char** argv, int& n)
{
    if (n + 1 >= argc) {
        std::fprintf(stderr, "closed_loop: %s needs a value\n", argv[n]);
        std::exit(2);
    }
    return std::atoi(argv[++n]);
}

}  // namespace

int main(int argc, char** argv)
{
    uint64_t seed = 1;
    const char* curve_file = nullptr;
    const char* log_file = nullptr;
    int64_t fit_cycles = 0;
    bool with_bound = true;
    LmsConfig config;
    std::string cases_dir = "tests/cases";
    const char* offsets = nullptr;
    for (int n = 1; n < argc; ++n) {
        if (!std::strcmp(argv[n], "--seed"))
            seed = uint64_t(option_value(argc, argv, n));
        else if (!std::strcmp(argv[n], "--curves") && n + 1 < argc)
            curve_file = argv[++n];
        else if (!std::strcmp(argv[n], "--log") && n + 1 < argc)
            log_file = argv[++n];
        else if (!std::strcmp(argv[n], "--fit-cycles"))
            fit_cycles = option_value(argc, argv, n);
        else if (!std::strcmp(argv[n], "--no-bound"))
            with_bound = false;
        else if (!std::strcmp(argv[n], "--exact-solve"))
            exact_solve = true;
        else if (!std::strcmp(argv[n], "--window-jitter") && n + 1 < argc)
            window_jitter = std::atof(argv[++n]);
        else if (!std::strcmp(argv[n], "--sweeps"))
            config.sweeps = option_value(argc, argv, n);
        else if (!std::strcmp(argv[n], "--ridge"))
            config.ridge_shift = option_value(argc, argv, n);
        else if (!std::strcmp(argv[n], "--forget"))
            config.forget_shift = option_value(argc, argv, n);
        else if (!std::strcmp(argv[n], "--decimation"))
            config.decimation = option_value(argc, argv, n);
        else if (!std::strcmp(argv[n], "--relax"))
            config.relaxation_shift = option_value(argc, argv, n);
        else if (!std::strcmp(argv[n], "--track")) {
            int length = option_value(argc, argv, n);
            if (length != 0 && (length < 512 || length > Capture::kLength))
                give_up("--track: 0, or 512 to 4096 samples");
            config.track_located = length != 0;
            config.tracked_length = length ? length : Capture::kLength;
        }
        else if (!std::strcmp(argv[n], "--position-shift"))
            config.position_shift = option_value(argc, argv, n);
        else if (!std::strcmp(argv[n], "--offsets") && n + 1 < argc)
            offsets = argv[++n];
        else if (!std::strcmp(argv[n], "--cases") && n + 1 < argc)
            cases_dir = argv[++n];
        else if (!std::strcmp(argv[n], "--write-cases") && n + 1 < argc) {
            write_cases(argv[++n]);
            say("case files written to %s\n", argv[n]);
            return 0;
        } else {
            std::fprintf(stderr,
                         "usage: closed_loop [--seed N] [--curves FILE] [--log FILE] [--no-bound] [--track L]\n"
                         "                   [--fit-cycles C] [--sweeps S]\n"
                         "                   [--ridge Z] [--forget F] [--decimation D] [--relax R]\n"
                         "                   [--position-shift P] [--exact-solve] [--window-jitter P]\n"
                         "                   [--offsets N,N,...] [--cases DIR] [--write-cases DIR]\n");
            return 2;
        }
    }

    StudyCases cases = read_cases(cases_dir);
    if (offsets) {
        std::string list = offsets;
        std::istringstream fields(list);
        std::string field;
        cases.schedule.offset_count = 0;
        while (std::getline(fields, field, ',') && cases.schedule.offset_count < kScheduleOffsets)
            cases.schedule.offsets[cases.schedule.offset_count++] = std::atoi(field.c_str());
        if (!schedule_config_valid(cases.schedule))
            give_up("--offsets: out of range");
    }
    config.target_gain = target_gain_field(cases);
    say("cases: %s, schedule branches %02x, wake %d, pre-delay %d, settle %d, %d offsets\n",
        cases_dir.c_str(), cases.schedule.branches, cases.schedule.wake_number,
        cases.schedule.pre_delay, cases.schedule.settle, cases.schedule.offset_count);

    say("traffic: seed %llu, symbols of %d to %d samples, wake probability %.2f\n",
        (unsigned long long)seed, cases.min_symbol, cases.max_symbol, cases.wake_probability);
    LoopTraffic traffic = make_traffic(seed, cases);
    say("traffic: %zu samples (%.1f ms)\n", traffic.size(), traffic.size() / 30720.0);

    // Plan and fit again until every fit was timed as the kind it turned out
    // to be, because tracked and retried fits differ in length and only the
    // fits tell which
    LmsEngine engine(config);
    FitKinds known;
    std::vector<Planned> plan;
    std::vector<BranchResult> results(kBranches);
    const int passes = config.track_located && !fit_cycles ? 6 : 1;
    for (int pass = 1;; ++pass) {
        plan = plan_captures(traffic, engine, fit_cycles, cases, known);
        std::vector<std::thread> threads;
        for (int b = 0; b < kBranches; ++b)
            threads.emplace_back(run_branch_engine, std::cref(traffic), std::cref(plan), std::cref(config),
                                 std::cref(cases), b, std::ref(results[size_t(b)]));
        for (std::thread& thread : threads)
            thread.join();
        int wrong = 0;
        for (int b = 0; b < kBranches; ++b) {
            wrong += results[size_t(b)].engine.timing_mismatch;
            known[b] = results[size_t(b)].engine.fit_kinds;
        }
        if (wrong == 0 || pass == passes)
            break;
        say("plan: pass %d timed %d fits as the wrong kind, planning again\n", pass, wrong);
    }
    int committed = 0, triggered = 0, filled = 0;
    for (const Planned& entry : plan) {
        committed += entry.commit >= 0;
        triggered += entry.first >= 0;
        filled += entry.filled >= 0;
    }
    say("captures: %zu armed, %d started, %d filled, %d fitted, %lld clk_lms cycles a fit\n",
        plan.size(), triggered, filled, committed,
        (long long)(fit_cycles ? fit_cycles : engine.cycles()));
    if (config.track_located && !fit_cycles)
        say("engine: tracked fits %lld clk_lms cycles\n", (long long)engine.cycles(true));
    say("engine: decimation %d, forget %d, ridge %d, sweeps %d, relaxation %d\n", config.decimation,
        config.forget_shift, config.ridge_shift, config.sweeps, config.relaxation_shift);

    std::vector<std::thread> threads;
    for (int b = 0; b < kBranches; ++b)
        threads.emplace_back(run_branch_baseline, std::cref(traffic), b, with_bound,
                             std::ref(results[size_t(b)]));
    for (std::thread& thread : threads)
        thread.join();

    // Results table
    std::printf("\nWorst error from 1 us after each wake edge, wakes %d to %d\n\n", kStudyFirstWake,
                kStudyLastWake);
    std::printf("branch   engine dB  engine deg   bound dB  bound deg  static dB  static deg  fits\n");
    bool pass = true;
    auto met = [](const WakeMeter& m) { return m.worst_db() <= 0.15 && m.worst_deg() <= 1.5; };
    for (int b = 0; b < kBranches; ++b) {
        const BranchResult& r = results[size_t(b)];
        pass = pass && met(r.engine.meter) && r.engine.plan_mismatch == 0 && r.engine.timing_mismatch == 0;
        std::printf("%6d  %10.3f  %10.2f  %9.3f  %9.2f  %9.3f  %10.2f  %4d\n", b,
                    r.engine.meter.worst_db(), r.engine.meter.worst_deg(), r.bound.meter.worst_db(),
                    r.bound.meter.worst_deg(), r.baseline.worst_db(), r.baseline.worst_deg(),
                    r.engine.accepted);
    }
    std::printf("\n");
    for (int b = 0; b < kBranches; ++b) {
        const BranchResult& r = results[size_t(b)];
        std::printf("branch %d: q %u, ps %u, mean u %.0f, largest bound weight %.0f\n", b,
                    r.setup.initial.q, r.setup.initial.ps, r.setup.mean_u, r.bound.largest);
        std::printf("branch %d engine:", b);
        for (int s = 0; s < kFitStatuses; ++s)
            if (r.engine.status_count[s])
                std::printf(" %s %d", fit_status_name(FitStatus(s)), r.engine.status_count[s]);
        std::printf(", written %d, saturated samples %d", r.engine.accepted, r.engine.saturated);
        if (r.engine.refused)
            std::printf(", bank busy %d", r.engine.refused);
        if (r.engine.plan_mismatch)
            std::printf(", trigger mismatch %d", r.engine.plan_mismatch);
        if (r.engine.retried)
            std::printf(", retried %d", r.engine.retried);
        if (r.engine.timing_mismatch)
            std::printf(", fit time mismatch %d", r.engine.timing_mismatch);
        std::printf(", capture error %.1f dB first, %.1f dB last\n", r.engine.first_error_db,
                    r.engine.last_error_db);
        std::printf("branch %d weights:", b);
        for (int k = 0; k < kWeights; ++k)
            std::printf(" %d%+dj", r.engine.final_params.wi[k], r.engine.final_params.wq[k]);
        std::printf("\n");
    }

    if (curve_file) {
        FILE* out = open_output(curve_file);
        std::fprintf(out, "# branch wake engine_db engine_deg bound_db bound_deg static_db static_deg\n");
        for (int b = 0; b < kBranches; ++b) {
            const BranchResult& r = results[size_t(b)];
            size_t count = std::min(r.engine.meter.wake_db.size(), r.baseline.wake_db.size());
            if (with_bound)
                count = std::min(count, r.bound.meter.wake_db.size());
            for (size_t w = 0; w < count; ++w) {
                float bound_db = with_bound ? r.bound.meter.wake_db[w] : 0.0f;
                float bound_deg = with_bound ? r.bound.meter.wake_deg[w] : 0.0f;
                std::fprintf(out, "%d %zu %.4f %.3f %.4f %.3f %.4f %.3f\n", b, w + 1,
                             r.engine.meter.wake_db[w], r.engine.meter.wake_deg[w], bound_db,
                             bound_deg, r.baseline.wake_db[w], r.baseline.wake_deg[w]);
            }
        }
        std::fclose(out);
    }

    // Every wake and every fit of the engine, for finding the cause of a miss
    if (log_file) {
        FILE* out = open_output(log_file);
        std::fprintf(out, "# wake branch number rise off_samples db db_at deg deg_at\n");
        std::fprintf(out, "# fit branch first offset filled commit status used error_db written position capture_position\n");
        std::fprintf(out, "# bins branch, then mean and worst dB of each bin from 1 us, doubling\n");
        for (int b = 0; b < kBranches; ++b) {
            const WakeMeter& m = results[size_t(b)].engine.meter;
            std::fprintf(out, "bins %d", b);
            for (int k = 0; k < WakeMeter::kBins; ++k)
                std::fprintf(out, " %.3f %.3f", m.bin_count[k] ? m.bin_sum[k] / m.bin_count[k] : 0.0,
                             m.bin_worst[k]);
            std::fprintf(out, "\n");
            for (size_t w = 0; w < m.wake_db.size(); ++w)
                std::fprintf(out, "wake %d %zu %lld %lld %.4f %d %.3f %d\n", b, w + 1,
                             (long long)m.wake_rise[w], (long long)m.wake_off[w], m.wake_db[w],
                             m.wake_db_at[w], m.wake_deg[w], m.wake_deg_at[w]);
            for (const FitRecord& f : results[size_t(b)].engine.fit_log)
                std::fprintf(out, "fit %d %lld %d %lld %lld %d %d %.1f %d %d %d\n", b, (long long)f.first,
                             f.offset, (long long)f.filled, (long long)f.commit, int(f.status), f.used,
                             f.error_db, int(f.written), f.position, f.capture_position);
        }
        std::fclose(out);
    }

    std::printf("\nengine %s the bar of 0.15 dB and 1.5 deg\n", pass ? "meets" : "misses");
    return pass ? 0 : 1;
}
