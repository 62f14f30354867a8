// Engine front testbench
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vlms_front.h"
#include "capture_source.hpp"

using namespace txc;
using bench::BufferImage;
using bench::SourceConfig;

namespace {

constexpr int kStatusDropped = 7;

// Fold, solve and bank write at 32 sweeps, which follow the front
constexpr long kBackCycles = 9104;

// Cycles by which fits of one kind differ between captures, as the used
// sample count changes (77,631 to 78,410 for full fits at the reset settings)
constexpr long kTimingSpread = 800;

// Kind of fit that a case is built for, checked on the model side
enum Kind { kAnyKind, kFull, kTracked, kRetriedLater, kRetriedEarlier, kRetried };
const char* const kKindNames[] = {"any", "full", "tracked", "retried later", "retried earlier", "retried"};

struct Settings {
    uint32_t target_gain = bench::nominal_target_gain();
    uint32_t power_threshold = 1u << 22;
    int decimation = 2;
    int position_shift = 2;
    int min_samples = 128;
    int residual_shift = 2;
    int track_length = 2048;
};

// Pulses on the control inputs, counted in cycles from the start pulse
struct Event {
    long at;
    int clear_mask;  // 0 for an abort
};

struct Outcome {
    bool done = false;
    long cycles = 0;
    int status = -1, branch = -1, used = 0, peak = 0;
    int coarse = 0, capture_position = 0, position = 0;
    uint64_t error = 0, target_energy = 0;
    int64_t sums[bench::kSumWords] = {};
};

struct Expected {
    FitStatus model_status = FitStatus::Ok;
    int status = 0;
    FitResult fit;
    NormalSums sums;
    int position = 0;  // P
    int kind = kFull;
    long cycles = 0;   // front half of LmsEngine::cycles
    std::string timing_group;
};

// Fits timed alike: by kind, capture length and decimation. The model's
// count was checked against the RTL at 512 and 2,048 samples, so other
// lengths are a group of their own.
std::string timing_group(const LmsEngine& engine, const FitResult& fit)
{
    std::string group = std::string("front_time") + (!fit.tracked ? "_full" : fit.retried ? "_retried" : "_tracked");
    if (fit.tracked)
        group += engine.tracked_length() == Capture::kLength                     ? "_L4096"
                 : engine.tracked_length() == 2048 || engine.tracked_length() == 512 ? "_short"
                                                                                       : "_other";
    if (engine.config().decimation != 2)
        group += "_dec" + std::to_string(engine.config().decimation);
    return group;
}

int signed14(uint32_t value)
{
    return int(value << 18) >> 18;
}

class FrontBench {
public:
    explicit FrontBench(VerilatedContext* context) : top_(new Vlms_front(context)) { reset(); }

    void reset()
    {
        top_->rst_lms = 1;
        top_->start = 0;
        top_->__SYM__abort = 0;
        top_->clear = 0;
        top_->acc_address = 0;
        for (int k = 0; k < 4; ++k)
            tick();
        top_->rst_lms = 0;
        tick();
    }

    // Runs one fit of a buffer and reads back the sum words
    Outcome run(const BufferImage& image, const Settings& settings, const std::vector<Event>& events,
                long limit)
    {
        image_ = &image;
        top_->target_gain = settings.target_gain;
        top_->power_threshold = settings.power_threshold;
        top_->decimation = settings.decimation;
        top_->position_shift = settings.position_shift;
        top_->min_samples = settings.min_samples;
        top_->residual_shift = settings.residual_shift;
        top_->track_length = uint16_t(settings.track_length & 0x1FFF);

        Outcome outcome;
        top_->start = 1;
        tick();
        top_->start = 0;
        for (long cycle = 1; cycle < limit; ++cycle) {
            top_->clear = 0;
            top_->__SYM__abort = 0;
            for (const Event& event : events) {
                if (event.at != cycle)
                    continue;
                if (event.clear_mask)
                    top_->clear = uint8_t(event.clear_mask);
                else
                    top_->__SYM__abort = 1;
            }
            tick();
            if (top_->done) {
                outcome.done = true;
                outcome.cycles = cycle;
                break;
            }
        }
        top_->clear = 0;
        top_->__SYM__abort = 0;
        if (!outcome.done)
            return outcome;

        outcome.status = top_->status;
        outcome.branch = top_->branch;
        outcome.used = top_->used;
        outcome.peak = top_->peak;
        outcome.coarse = signed14(top_->coarse);
        outcome.capture_position = signed14(top_->capture_position);
        outcome.position = signed14(top_->position);
        outcome.error = top_->error;
        outcome.target_energy = top_->target_energy;
        busy_after_done_ = top_->busy;

        // Read the sum words, each one cycle after its address
        for (int address = 0; address < bench::kSumWords; ++address) {
            top_->acc_address = uint8_t(address);
            tick();
            outcome.sums[address] = int64_t(top_->acc_data);
        }
        return outcome;
    }

    void pulse_clear(int mask)
    {
        top_->clear = uint8_t(mask);
        tick();
        top_->clear = 0;
        tick();
    }

    bool busy_after_done() const { return busy_after_done_; }

private:
    // One clk_lms cycle. The capture memory answers two cycles after each address.
    void tick()
    {
        top_->clk_lms = 1;
        top_->eval();
        int address = top_->fit_address & 0xFFF;
        int meta = top_->fit_meta_address & 0x7F;
        if (image_) {
            top_->fit_reference = image_->reference[size_t(pipe_[1].word)];
            top_->fit_observation = image_->observation[size_t(pipe_[1].word)];
            top_->fit_meta = pipe_[1].meta < int(image_->meta.size()) ? image_->meta[size_t(pipe_[1].meta)] : 0;
        }
        pipe_[1] = pipe_[0];
        pipe_[0] = {address, meta};
        top_->clk_lms = 0;
        top_->eval();
    }

    struct Read {
        int word = 0, meta = 0;
    };

    std::unique_ptr<Vlms_front> top_;
    const BufferImage* image_ = nullptr;
    Read pipe_[2];
    bool busy_after_done_ = false;
};

struct Tally {
    long checks = 0;
    long failed = 0;
    int printed = 0;
};

class Runner {
public:
    explicit Runner(VerilatedContext* context) : bench_(context) {}

    // Model side of one fit with f = 0, so the branch sums after the fit are
    // the capture's own sums
    Expected expect(const Capture& capture, const Settings& settings, bool dropped)
    {
        LmsConfig config = config_of(settings);
        Expected expected;
        if (dropped) {
            expected.status = kStatusDropped;
            expected.model_status = FitStatus::Dropped;
            return expected;
        }
        LmsEngine engine(config);
        engine_state_to(engine);
        int b = capture.branch & 7;
        NormalSums before = engine.sums(b);
        expected.fit = engine.fit(capture);
        expected.model_status = expected.fit.status;
        expected.sums = engine.sums(b);
        expected.position = engine.locate(before, expected.fit.alignment.position);
        expected.cycles = engine.cycles(expected.fit.tracked, expected.fit.retried) - kBackCycles;
        expected.timing_group = timing_group(engine, expected.fit);
        expected.kind = !expected.fit.tracked                      ? kFull
                        : !expected.fit.retried                    ? kTracked
                        : expected.fit.position > before.position ? kRetriedLater
                                                                   : kRetriedEarlier;
        switch (expected.fit.status) {
        case FitStatus::Ok:
        case FitStatus::OutOfRange: expected.status = 0; break;
        case FitStatus::FewSamples:
            // Empty sums fail in the solve, after the front has passed them
            expected.status = expected.fit.used >= settings.min_samples ? 0 : 3;
            break;
        default: expected.status = int(expected.fit.status); break;
        }

        // The model decides the position and whether the branch stays
        // located, also after a retried poor fit
        positions_[b] = engine.sums(b).position;
        located_[b] = engine.sums(b).located;
        return expected;
    }

    void clear_model(int mask)
    {
        for (int b = 0; b < kBranches; ++b)
            if ((mask >> b) & 1)
                located_[b] = false;
    }

    // One case: fit, compare, and tally
    bool fit(const std::string& name, const Capture& capture, const Settings& settings,
             const std::vector<Event>& events = {}, bool dropped = false, Outcome* seen = nullptr,
             int kind = kAnyKind)
    {
        Tally before = tally_;
        BufferImage image = bench::buffer_image(capture);
        Expected expected = expect(capture, settings, dropped);
        for (const Event& event : events)
            if (event.clear_mask)
                clear_model(event.clear_mask & ~(1 << (capture.branch & 7)));
        if (dropped)
            clear_model(clear_of(events) & (1 << (capture.branch & 7)));
        Outcome outcome = bench_.run(image, settings, events, 3000000);
        if (seen)
            *seen = outcome;
        current_ = name;

        // A case that the model does not fit as intended tests something else
        bool retried = expected.kind == kRetriedLater || expected.kind == kRetriedEarlier;
        if (kind != kAnyKind && !dropped)
            check(expected.kind == kind || (kind == kRetried && retried), "model fit kind", kKindNames[kind],
                  kKindNames[expected.kind]);

        check(outcome.done, "done", "a done pulse within 3,000,000 cycles", "none");
        if (!outcome.done) {
            report(name, before);
            return false;
        }
        check(!bench_.busy_after_done(), "busy", "low with done", "high");
        compare("status", outcome.status, expected.status);
        compare("branch", outcome.branch, capture.branch & 7);
        const FitResult& fit = expected.fit;
        if (expected.status != 1 && expected.status != kStatusDropped)
            compare("peak", outcome.peak, fit.alignment.peak);
        if (expected.status == 0 || expected.status == 3 || expected.status == 5) {
            compare("coarse", outcome.coarse, fit.alignment.coarse);
            compare("capture position", outcome.capture_position, fit.alignment.position);
            compare("position", outcome.position, expected.position);
            compare("used", outcome.used, fit.used);
            compare("error", int64_t(outcome.error), fit.error);
            compare("target energy", int64_t(outcome.target_energy), fit.target_energy);
        }

        // The front's share of the fit time that the closed-loop study assumes
        FitStatus timed = expected.model_status;
        if (!dropped && (timed == FitStatus::Ok || timed == FitStatus::OutOfRange || timed == FitStatus::PoorFit))
            timings_[expected.timing_group].push_back({name, outcome.cycles, expected.cycles});

        if (expected.status == 0)
            for (int address = 0; address < bench::kSumWords; ++address)
                compare("sum word " + std::to_string(address), outcome.sums[address],
                        bench::sum_word(expected.sums, address));

        char detail[240];
        std::snprintf(detail, sizeof detail, "status %d (%s, %s), peak %d, Pc %d, P %d, used %d, %ld cycles",
                      outcome.status, fit_status_name(expected.model_status),
                      dropped ? "dropped" : kKindNames[expected.kind], outcome.peak, outcome.capture_position,
                      outcome.position, outcome.used, outcome.cycles);
        last_detail_ = detail;
        return report(name, before);
    }

    void compare(const std::string& what, int64_t seen, int64_t wanted)
    {
        check(seen == wanted, what, std::to_string(wanted), std::to_string(seen));
    }

    void check(bool good, const std::string& what, const std::string& wanted, const std::string& seen)
    {
        ++tally_.checks;
        if (good)
            return;
        ++tally_.failed;
        if (tally_.printed++ < 40)
            std::printf("FAIL %s: %s expected %s, seen %s\n", current_.c_str(), what.c_str(), wanted.c_str(),
                        seen.c_str());
    }

    bool report(const std::string& name, const Tally& before)
    {
        long failed = tally_.failed - before.failed;
        long checks = tally_.checks - before.checks;
        std::printf("test %s: %s (%ld checks, %ld failed) %s\n", name.c_str(), failed ? "FAIL" : "ok", checks,
                    failed, last_detail_.c_str());
        std::fflush(stdout);
        last_detail_.clear();
        ++(failed ? cases_failed_ : cases_passed_);
        return failed == 0;
    }

    // Cycles to done of every front that ran to its checks, by kind and
    // length, within 2 percent of the model's count or within kTimingSpread
    void timing_cases()
    {
        for (const auto& [group, fits] : timings_) {
            Tally before = tally_;
            current_ = group;
            double worst = 0.0;
            for (const Timing& fit : fits) {
                double off = 100.0 * double(fit.seen - fit.wanted) / double(fit.wanted);
                if (std::abs(off) > std::abs(worst))
                    worst = off;
                check(std::labs(fit.seen - fit.wanted) <= std::max(fit.wanted / 50, kTimingSpread),
                      "front cycles of " + fit.name, std::to_string(fit.wanted) + " within 2 percent or 800",
                      std::to_string(fit.seen));
            }
            char detail[120];
            std::snprintf(detail, sizeof detail, "%zu fits, model %ld cycles, worst %+.1f percent", fits.size(),
                          fits.front().wanted, worst);
            last_detail_ = detail;
            report(group, before);
        }
    }

    int position(int branch) const { return positions_[branch & 7]; }

    // A case whose input could not be built
    void fail_case(const std::string& name, const std::string& what, const std::string& wanted,
                   const std::string& seen)
    {
        Tally before = tally_;
        current_ = name;
        check(false, what, wanted, seen);
        report(name, before);
    }

    FrontBench& bench() { return bench_; }
    int cases_passed() const { return cases_passed_; }
    int cases_failed() const { return cases_failed_; }
    const Tally& tally() const { return tally_; }

private:
    static LmsConfig config_of(const Settings& settings)
    {
        LmsConfig config;
        config.target_gain = settings.target_gain;
        config.power_threshold = settings.power_threshold;
        config.decimation = settings.decimation;
        config.position_shift = settings.position_shift;
        config.min_samples = settings.min_samples;
        config.residual_shift = settings.residual_shift;
        config.track_located = settings.track_length != 0;
        config.tracked_length = settings.track_length & 0x1FFF;
        config.forget_shift = 0;
        return config;
    }

    static int clear_of(const std::vector<Event>& events)
    {
        int mask = 0;
        for (const Event& event : events)
            mask |= event.clear_mask;
        return mask;
    }

    // Puts the kept positions into a fresh model engine. Only the position
    // and the located flag carry from one capture to the next, because f = 0
    // drops the old sums.
    void engine_state_to(LmsEngine& engine)
    {
        for (int b = 0; b < kBranches; ++b) {
            if (!located_[b])
                continue;
            NormalSums& sums = const_cast<NormalSums&>(engine.sums(b));
            sums.position = positions_[b];
            sums.located = true;
        }
    }

    FrontBench bench_;
    Tally tally_;
    std::string current_, last_detail_;
    int positions_[kBranches] = {};
    bool located_[kBranches] = {};

    struct Timing {
        std::string name;
        long seen, wanted;
    };
    std::map<std::string, std::vector<Timing>> timings_;

    int cases_passed_ = 0, cases_failed_ = 0;
};

// The observation scaled down until the two side magnitudes of a tracked
// refinement at centre are equal and the centre one is not zero. Small
// magnitudes tie often, because each is the floor of R / 2^14. Returns false
// when no scale up to 1/4 ties them.
bool tie_sides(Capture& capture, int centre, int length)
{
    Replay replayed = LmsEngine::replay(capture);
    for (int scale = 1; scale <= 256; ++scale) {
        std::vector<Sample> weak = capture.observation;
        for (Sample& y : weak)
            y = Sample{int16_t(y.i * scale / 1024), int16_t(y.q * scale / 1024)};
        uint32_t magnitudes[3] = {};
        refine(replayed.sent, weak, centre, magnitudes, length);
        if (magnitudes[1] != 0 && magnitudes[0] == magnitudes[2]) {
            capture.observation = weak;
            return true;
        }
    }
    return false;
}

Capture rotate(Capture capture)
{
    for (Sample& y : capture.observation)
        y = Sample{int16_t(-y.q), y.i};
    return capture;
}

}  // namespace

int main(int argc, char** argv)
{
    std::string scope = "ci";
    std::string only;
    uint64_t seed = 1;
    for (int k = 1; k < argc; ++k) {
        std::string arg = argv[k];
        if (arg == "--scope" && k + 1 < argc)
            scope = argv[++k];
        else if (arg == "--seed" && k + 1 < argc)
            seed = std::strtoull(argv[++k], nullptr, 10);
        else if (arg == "--test" && k + 1 < argc)
            only = argv[++k];
    }
    bool full = scope == "full";

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    Runner runner(context.get());
    auto wanted = [&](const char* name) { return only.empty() || ("," + only + ",").find("," + std::string(name) + ",") != std::string::npos; };
    std::printf("lms_front: scope %s, seed %llu\n", scope.c_str(), static_cast<unsigned long long>(seed));
    std::fflush(stdout);

    Settings reset_settings;
    Settings full_fits;
    full_fits.track_length = 0;
    auto unlocate = [&](int branch) {
        runner.bench().pulse_clear(1 << branch);
        runner.clear_model(1 << branch);
    };
    SourceConfig path = bench::good_source(2, seed * 10 + 1);
    auto near = [&](int offset, int shift) {
        return bench::make_capture(bench::same_path(path, seed * 10 + uint64_t(offset), shift));
    };

    // Fits that pass on branch 2. The first one searches every lag and the
    // next ones are tracked at the branch position. A window one sample late
    // or early is tracked again at that side.
    Capture first = bench::make_capture(path);
    Outcome first_seen;
    if (wanted("ok_first"))
        runner.fit("ok_first", first, reset_settings, {}, false, &first_seen, kFull);
    if (wanted("ok_averaged"))
        runner.fit("ok_averaged", near(2, 0), reset_settings, {}, false, nullptr, kTracked);
    if (wanted("ok_window_late"))
        runner.fit("ok_window_late", near(3, 1), reset_settings, {}, false, nullptr, kRetriedLater);
    if (wanted("ok_window_early"))
        runner.fit("ok_window_early", near(4, 0), reset_settings, {}, false, nullptr, kRetriedEarlier);

    // The same jumps in full fits, which the whole-sample carry of finding C2
    // must absorb
    if (wanted("full_window_late"))
        runner.fit("full_window_late", near(11, 1), full_fits, {}, false, nullptr, kFull);
    if (wanted("full_window_early"))
        runner.fit("full_window_early", near(12, 0), full_fits, {}, false, nullptr, kFull);

    // Other settings on branch 5 and bank B, searched and then tracked
    Settings other_settings;
    other_settings.decimation = 1;
    other_settings.position_shift = 0;
    other_settings.power_threshold = 1u << 20;
    other_settings.min_samples = 1000;
    other_settings.residual_shift = 1;
    SourceConfig branch_5 = bench::good_source(5, seed * 10 + 5);
    branch_5.active_bank = 1;
    branch_5.commits = 0xA5;
    if (wanted("ok_settings"))
        runner.fit("ok_settings", bench::make_capture(branch_5), other_settings, {}, false, nullptr, kFull);
    if (wanted("tracked_settings")) {
        SourceConfig later = bench::same_path(branch_5, seed * 10 + 13);
        later.active_bank = 1;
        later.commits = 0x5A;
        Settings settings = other_settings;
        settings.min_samples = 300;
        runner.fit("tracked_settings", bench::make_capture(later), settings, {}, false, nullptr, kTracked);
    }
    if (wanted("ok_dirty_copy")) {
        SourceConfig source = bench::same_path(path, seed * 10 + 10);
        source.dirty_copy = true;
        runner.fit("ok_dirty_copy", bench::make_capture(source), reset_settings, {}, false, nullptr, kTracked);
    }

    // TRACK_LENGTH at 0 and at the ends of its range. Short fits use few
    // samples, so the count limit is lowered to let them pass.
    if (wanted("track_length")) {
        std::vector<int> lengths = {0, 1, 511, 512, 4096, 4097, 8191};
        if (full)
            for (int length : {513, 1000, 2047, 3001, 4095})
                lengths.push_back(length);
        int offset = 40;
        for (int length : lengths) {
            Settings settings;
            settings.track_length = length;
            settings.min_samples = length != 0 && length <= 1000 ? 32 : 128;
            runner.fit("track_length_" + std::to_string(length), near(offset++, 0), settings, {}, false, nullptr,
                       length == 0 ? kFull : kTracked);
        }
    }

    // A tracked fit checks the bank of the words it replays, and no others
    if (wanted("tracked_bank")) {
        std::vector<int> lengths = {2048};
        if (full) {
            lengths.push_back(512);
            lengths.push_back(4096);
        }
        int offset = 50;
        for (int length : lengths) {
            Settings settings;
            settings.track_length = length;
            settings.min_samples = length <= 512 ? 32 : 128;
            Capture capture = near(offset++, 0);
            if (length < Capture::kLength) {
                Capture tail = capture;
                for (size_t n = size_t(length); n < tail.reference.size(); ++n)
                    tail.reference[n].bank = 1;
                runner.fit("tracked_bank_from_word_" + std::to_string(length), tail, settings, {}, false, nullptr,
                           kTracked);
            }
            Capture last = capture;
            last.reference[size_t(length - 1)].bank = 1;
            runner.fit("tracked_bank_mixed_word_" + std::to_string(length - 1), last, settings);
        }
    }

    // Every status of the checks in a full fit, on an unlocated branch
    if (wanted("bank_mixed")) {
        Capture last = first;
        last.reference.back().bank = 1;
        unlocate(2);
        runner.fit("bank_mixed_last_word", last, reset_settings);
        Capture tail = first;
        for (size_t n = 1; n < tail.reference.size(); ++n)
            tail.reference[n].bank = 1;
        runner.fit("bank_mixed_first_word", tail, reset_settings);
        Capture middle = first;
        middle.reference[2049].bank = 1;
        runner.fit("bank_mixed_middle_word", middle, reset_settings);
    }
    if (wanted("no_lag")) {
        SourceConfig low = bench::good_source(3, seed * 10 + 6);
        low.observation = bench::nominal_observation(low.setup.pre_delay, 0.0);
        runner.fit("no_lag_at_0", bench::make_capture(low), reset_settings, {}, false, nullptr, kFull);
        SourceConfig high = bench::good_source(3, seed * 10 + 7);
        high.observation = bench::nominal_observation(high.setup.pre_delay + 63, 0.2);
        runner.fit("no_lag_at_63", bench::make_capture(high), reset_settings, {}, false, nullptr, kFull);
        Capture silent = first;
        for (Sample& y : silent.observation)
            y = Sample();
        unlocate(2);
        runner.fit("no_lag_zero_peak", silent, reset_settings, {}, false, nullptr, kFull);
    }
    if (wanted("few_samples")) {
        Capture short_capture = first;
        for (size_t n = 200; n < short_capture.reference.size(); ++n)
            short_capture.reference[n].on = false;
        unlocate(2);
        runner.fit("few_samples_mostly_off", short_capture, reset_settings, {}, false, nullptr, kFull);
        Settings strict;
        strict.min_samples = 4095;
        runner.fit("few_samples_limit", first, strict, {}, false, nullptr, kFull);
    }
    if (wanted("poor_fit")) {
        unlocate(2);
        runner.fit("poor_fit_rotated", rotate(first), reset_settings, {}, false, nullptr, kFull);
        SourceConfig bent = bench::good_source(2, seed * 10 + 8);
        bent.amplifier.phase_deg = 50.0;
        runner.fit("poor_fit_phase_50", bench::make_capture(bent), reset_settings, {}, false, nullptr, kFull);
    }
    Settings quiet;
    quiet.min_samples = 0;
    quiet.power_threshold = 0xFFFFFFFFu;
    if (wanted("no_power")) {
        unlocate(2);
        runner.fit("no_power_min_0", first, quiet, {}, false, nullptr, kFull);
    }

    // The same statuses in a tracked fit. A retry that fails again makes
    // the branch unlocated, so the next fit searches every lag.
    if (wanted("tracked_statuses")) {
        unlocate(2);
        runner.fit("locate_for_statuses", first, reset_settings, {}, false, nullptr, kFull);
        Capture silent = near(20, 0);
        for (Sample& y : silent.observation)
            y = Sample();
        runner.fit("tracked_no_lag_zero_peak", silent, reset_settings, {}, false, nullptr, kTracked);
        Capture short_capture = near(21, 0);
        for (size_t n = 200; n < short_capture.reference.size(); ++n)
            short_capture.reference[n].on = false;
        runner.fit("tracked_few_samples", short_capture, reset_settings, {}, false, nullptr, kTracked);
        runner.fit("tracked_no_power_min_0", near(22, 0), quiet, {}, false, nullptr, kTracked);
        runner.fit("tracked_poor_fit_rotated", rotate(near(23, 0)), reset_settings, {}, false, nullptr, kRetried);
        runner.fit("after_tracked_poor_fit", near(24, 0), reset_settings, {}, false, nullptr, kFull);
        SourceConfig bent = bench::same_path(path, seed * 10 + 25);
        bent.amplifier.phase_deg = 50.0;
        runner.fit("tracked_poor_fit_phase_50", bench::make_capture(bent), reset_settings, {}, false, nullptr,
                   kRetried);
        runner.fit("after_tracked_phase_50", near(26, 0), reset_settings, {}, false, nullptr, kFull);
        runner.fit("tracked_window_two_late", near(27, 2), reset_settings, {}, false, nullptr, kRetried);
        runner.fit("after_two_late", near(28, 2), reset_settings, {}, false, nullptr, kFull);

        // Equal side magnitudes retry at Pb + 128
        Capture tied;
        bool found = false;
        for (int offset = 30; offset < 38 && !found; ++offset) {
            tied = near(offset, 2);
            found = tie_sides(tied, runner.position(2), 2048);
        }
        if (found) {
            runner.fit("tracked_retry_tie", tied, reset_settings, {}, false, nullptr, kRetriedLater);
            runner.fit("after_retry_tie", near(38, 2), reset_settings, {}, false, nullptr, kFull);
        } else {
            runner.fail_case("tracked_retry_tie", "side magnitudes", "tied by a scale up to 1/4 in 8 captures",
                             "never tied");
        }

        // Only the last terms of the refinement see an observation, so its
        // end at L - 72 decides the capture position
        Capture tail_only = near(29, 2);
        size_t keep = size_t(2048 - 72 - 6 + (runner.position(2) >> 7));
        for (size_t n = 0; n < keep; ++n)
            tail_only.observation[n] = Sample();
        runner.fit("tracked_refinement_end", tail_only, reset_settings, {}, false, nullptr, kRetried);
    }

    // Abort and clear in every step of a full fit. The step boundaries come
    // from the undisturbed fit of the same capture, which was unlocated, so
    // the branch is cleared first to give the fit the same lag and length.
    long length = first_seen.done ? first_seen.cycles : 270000;
    if (wanted("abort")) {
        unlocate(2);
        for (long at : {5L, length / 2, length - 3}) {
            std::vector<Event> events = {{at, 0}};
            runner.fit("abort_at_" + std::to_string(at), first, reset_settings, events, true);
        }
        runner.fit("after_abort", first, reset_settings, {}, false, nullptr, kFull);
    }
    if (wanted("clear")) {
        unlocate(2);
        std::vector<long> points = {1, 40, 90, length / 8, length / 4, length * 3 / 8, length / 2,
                                    length * 5 / 8, length * 3 / 4, length * 7 / 8, length - 40, length - 4};
        if (full)
            for (long at = 2; at < length; at += length / 40)
                points.push_back(at);
        for (long at : points) {
            std::vector<Event> events = {{at, 1 << 2}};
            runner.fit("clear_own_at_" + std::to_string(at), first, reset_settings, events, true);
        }

        // A clear of another branch leaves the fit alone and unlocates that branch
        SourceConfig other = bench::good_source(6, seed * 10 + 9);
        runner.fit("locate_branch_6", bench::make_capture(other), reset_settings, {}, false, nullptr, kFull);
        std::vector<Event> events = {{length / 3, 1 << 6}};
        runner.fit("clear_other_branch", first, reset_settings, events, false, nullptr, kFull);
        other.seed += 100;
        other.observation.delay += 1;
        runner.fit("after_clear_other", bench::make_capture(other), reset_settings, {}, false, nullptr, kFull);

        // Between fits
        unlocate(2);
        runner.fit("after_clear_idle", first, reset_settings, {}, false, nullptr, kFull);
    }

    // Abort and clear in a tracked fit and in its retry. A clear unlocates
    // the branch, so it is located again before every point, always at the
    // same position.
    if (wanted("tracked_clear")) {
        Capture tracked = near(60, 0);
        Capture late = near(61, 1);
        auto locate_again = [&](const std::string& name) {
            unlocate(2);
            runner.fit(name, first, reset_settings, {}, false, nullptr, kFull);
        };
        Outcome tracked_seen, retried_seen;
        locate_again("locate_for_tracked");
        runner.fit("tracked_undisturbed", tracked, reset_settings, {}, false, &tracked_seen, kTracked);
        locate_again("locate_for_retried");
        runner.fit("retried_undisturbed", late, reset_settings, {}, false, &retried_seen, kRetriedLater);
        long tracked_length = tracked_seen.done ? tracked_seen.cycles : 30000;
        long retried_length = retried_seen.done ? retried_seen.cycles : 50000;

        std::vector<long> points = {1, 40, tracked_length / 4, tracked_length / 2, tracked_length * 3 / 4,
                                    tracked_length - 40, tracked_length - 4};
        if (full)
            for (long at = 2; at < tracked_length; at += tracked_length / 20)
                points.push_back(at);
        for (long at : points) {
            std::string name = "clear_tracked_at_" + std::to_string(at);
            locate_again("locate_for_" + name);
            runner.fit(name, tracked, reset_settings, {{at, 1 << 2}}, true);
        }

        // The retry follows the first refinement, past the middle of the fit
        std::vector<long> retry_points = {retried_length * 5 / 8, retried_length * 7 / 8, retried_length - 4};
        for (long at : retry_points) {
            std::string name = "clear_retried_at_" + std::to_string(at);
            locate_again("locate_for_" + name);
            runner.fit(name, late, reset_settings, {{at, 1 << 2}}, true);
        }
        runner.fit("after_clear_tracked", tracked, reset_settings, {}, false, nullptr, kFull);

        // An abort keeps the branch located
        long at = tracked_length / 2;
        locate_again("locate_for_abort_tracked");
        runner.fit("abort_tracked_at_" + std::to_string(at), tracked, reset_settings, {{at, 0}}, true);
        runner.fit("after_abort_tracked", tracked, reset_settings, {}, false, nullptr, kTracked);
    }

    if (full && wanted("decimation")) {
        for (int dec : {0, 3}) {
            Settings settings;
            settings.decimation = dec;
            settings.min_samples = 100;
            SourceConfig source = bench::good_source(1, seed * 10 + 20 + uint64_t(dec));
            runner.fit("decimation_" + std::to_string(dec), bench::make_capture(source), settings);
        }
        for (int extra = 0; extra < 8; ++extra) {
            SourceConfig source = bench::good_source(extra, seed * 100 + uint64_t(extra));
            source.amplifier.gain_db = 0.3 * (extra - 4) / 4.0;
            source.amplifier.phase_deg = 4.0 * (extra - 4);
            source.observation.noise_rms = 3.0;
            runner.fit("random_branch_" + std::to_string(extra), bench::make_capture(source), reset_settings);
        }
    }

    runner.timing_cases();

    std::printf("%ld checks, %ld failed\n", runner.tally().checks, runner.tally().failed);
    std::printf("%d passed, %d failed\n", runner.cases_passed(), runner.cases_failed());
    return runner.cases_failed() == 0 && runner.cases_passed() > 0 ? 0 : 1;
}
