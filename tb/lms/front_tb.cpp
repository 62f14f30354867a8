// Engine front testbench
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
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

struct Settings {
    uint32_t target_gain = bench::nominal_target_gain();
    uint32_t power_threshold = 1u << 22;
    int decimation = 2;
    int position_shift = 2;
    int min_samples = 128;
    int residual_shift = 2;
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
};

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
        expected.fit = engine.fit(capture);
        expected.model_status = expected.fit.status;
        expected.sums = engine.sums(capture.branch & 7);
        switch (expected.fit.status) {
        case FitStatus::Ok:
        case FitStatus::OutOfRange: expected.status = 0; break;
        case FitStatus::FewSamples:
            // Empty sums fail in the solve, after the front has passed them
            expected.status = expected.fit.used >= settings.min_samples ? 0 : 3;
            break;
        default: expected.status = int(expected.fit.status); break;
        }
        if (expected.status == 0) {
            positions_[capture.branch & 7] = expected.fit.position;
            located_[capture.branch & 7] = true;
        }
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
             const std::vector<Event>& events = {}, bool dropped = false, Outcome* seen = nullptr)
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
            compare("position", outcome.position, fit.position);
            compare("used", outcome.used, fit.used);
            compare("error", int64_t(outcome.error), fit.error);
            compare("target energy", int64_t(outcome.target_energy), fit.target_energy);
        }
        if (expected.status == 0)
            for (int address = 0; address < bench::kSumWords; ++address)
                compare("sum word " + std::to_string(address), outcome.sums[address],
                        bench::sum_word(expected.sums, address));

        char detail[200];
        std::snprintf(detail, sizeof detail, "status %d (%s), peak %d, Pc %d, P %d, used %d, %ld cycles",
                      outcome.status, fit_status_name(expected.model_status), outcome.peak,
                      outcome.capture_position, outcome.position, outcome.used, outcome.cycles);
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
    int cases_passed_ = 0, cases_failed_ = 0;
};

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

    // Fits that pass, on two branches, with the position averaged and a
    // whole-sample jump of the window carried
    Capture first = bench::make_capture(bench::good_source(2, seed * 10 + 1));
    Outcome first_seen;
    if (wanted("ok_first"))
        runner.fit("ok_first", first, reset_settings, {}, false, &first_seen);
    if (wanted("ok_averaged")) {
        SourceConfig source = bench::good_source(2, seed * 10 + 2);
        runner.fit("ok_averaged", bench::make_capture(source), reset_settings);
    }
    if (wanted("ok_window_late")) {
        SourceConfig source = bench::good_source(2, seed * 10 + 3);
        source.observation.delay += 1;
        runner.fit("ok_window_late", bench::make_capture(source), reset_settings);
    }
    if (wanted("ok_window_early")) {
        SourceConfig source = bench::good_source(2, seed * 10 + 4);
        source.observation.delay -= 1;
        runner.fit("ok_window_early", bench::make_capture(source), reset_settings);
    }
    if (wanted("ok_settings")) {
        Settings settings;
        settings.decimation = 1;
        settings.position_shift = 0;
        settings.power_threshold = 1u << 20;
        settings.min_samples = 1000;
        settings.residual_shift = 1;
        SourceConfig source = bench::good_source(5, seed * 10 + 5);
        source.active_bank = 1;
        source.commits = 0xA5;
        runner.fit("ok_settings", bench::make_capture(source), settings);
    }
    if (wanted("ok_dirty_copy")) {
        SourceConfig source = bench::good_source(2, seed * 10 + 10);
        source.dirty_copy = true;
        runner.fit("ok_dirty_copy", bench::make_capture(source), reset_settings);
    }

    // Every status of the checks
    if (wanted("bank_mixed")) {
        Capture last = first;
        last.reference.back().bank = 1;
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
        runner.fit("no_lag_at_0", bench::make_capture(low), reset_settings);
        SourceConfig high = bench::good_source(3, seed * 10 + 7);
        high.observation = bench::nominal_observation(high.setup.pre_delay + 63, 0.2);
        runner.fit("no_lag_at_63", bench::make_capture(high), reset_settings);
        Capture silent = first;
        for (Sample& y : silent.observation)
            y = Sample();
        runner.fit("no_lag_zero_peak", silent, reset_settings);
    }
    if (wanted("few_samples")) {
        Capture short_capture = first;
        for (size_t n = 200; n < short_capture.reference.size(); ++n)
            short_capture.reference[n].on = false;
        runner.fit("few_samples_mostly_off", short_capture, reset_settings);
        Settings strict;
        strict.min_samples = 4095;
        runner.fit("few_samples_limit", first, strict);
    }
    if (wanted("poor_fit")) {
        runner.fit("poor_fit_rotated", rotate(first), reset_settings);
        SourceConfig bent = bench::good_source(2, seed * 10 + 8);
        bent.amplifier.phase_deg = 35.0;
        runner.fit("poor_fit_phase_35", bench::make_capture(bent), reset_settings);
    }
    if (wanted("no_power")) {
        Settings quiet;
        quiet.min_samples = 0;
        quiet.power_threshold = 0xFFFFFFFFu;
        runner.fit("no_power_min_0", first, quiet);
    }

    // Abort and clear in every step of a fit. The step boundaries come from
    // the undisturbed fit of the same capture, which was unlocated, so the
    // branch is cleared first to give the fit the same lag and length.
    long length = first_seen.done ? first_seen.cycles : 270000;
    if (wanted("abort")) {
        runner.bench().pulse_clear(1 << 2);
        runner.clear_model(1 << 2);
        for (long at : {5L, length / 2, length - 3}) {
            std::vector<Event> events = {{at, 0}};
            runner.fit("abort_at_" + std::to_string(at), first, reset_settings, events, true);
        }
        runner.fit("after_abort", first, reset_settings);
    }
    if (wanted("clear")) {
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
        runner.fit("locate_branch_6", bench::make_capture(other), reset_settings);
        std::vector<Event> events = {{length / 3, 1 << 6}};
        runner.fit("clear_other_branch", first, reset_settings, events);
        other.seed += 100;
        other.observation.delay += 1;
        runner.fit("after_clear_other", bench::make_capture(other), reset_settings);

        // Between fits
        runner.bench().pulse_clear(1 << 2);
        runner.clear_model(1 << 2);
        runner.fit("after_clear_idle", first, reset_settings);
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

    std::printf("%ld checks, %ld failed\n", runner.tally().checks, runner.tally().failed);
    std::printf("%d passed, %d failed\n", runner.cases_passed(), runner.cases_failed());
    return runner.cases_failed() == 0 && runner.cases_passed() > 0 ? 0 : 1;
}
