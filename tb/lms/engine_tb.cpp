// LMS engine testbench
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vengine_bench.h"
#include "capture_source.hpp"

using namespace txc;
using bench::BufferImage;
using bench::SourceConfig;

namespace {

// Clock periods in ps. clk_lms runs a little slow against half of clk_bb, so
// the two edges slide past each other.
constexpr long kLmsPeriod = 16277;
constexpr long kBbPeriod = 8138;

constexpr uint32_t kPoison = 0x2AAAA;
constexpr int kStatusOk = 0;
constexpr int kStatusOutOfRange = 4;
constexpr int kStatusRefused = 6;
constexpr int kStatusDropped = 7;
constexpr long kFitsStop = 65535;

// lms slice registers
constexpr int kTargetGain = 0x001;
constexpr int kPowerThreshold = 0x002;
constexpr int kDecimation = 0x003;
constexpr int kForgetShift = 0x004;
constexpr int kRidgeShift = 0x005;
constexpr int kSweeps = 0x006;
constexpr int kRelaxationShift = 0x007;
constexpr int kPositionShift = 0x008;
constexpr int kMinSamples = 0x009;
constexpr int kResidualShift = 0x00A;
constexpr int kLimitW0 = 0x00B;
constexpr int kLimitWk = 0x00C;
constexpr int kClear = 0x00D;
constexpr int kEngineStatus = 0x00E;
constexpr int kFitCycles = 0x00F;
constexpr int kFits = 0x010;
constexpr int kTrackLength = 0x011;

// Cycles by which fits of one kind differ between captures, as the used
// sample count changes (77,631 to 78,410 for full fits at the reset settings)
constexpr long kTimingSpread = 800;

// Kind of fit that a case is built for, checked on the model side
enum Kind { kAnyKind, kFull, kTracked, kRetriedLater, kRetriedEarlier, kRetried };
const char* const kKindNames[] = {"any", "full", "tracked", "retried later", "retried earlier", "retried"};

// Fits timed alike: by kind, whole or shorter capture, and decimation
std::string timing_group(const std::string& prefix, const LmsEngine& engine, const FitResult& fit)
{
    std::string group = prefix + (!fit.tracked ? "_full" : fit.retried ? "_retried" : "_tracked");
    if (fit.tracked)
        group += engine.tracked_length() == Capture::kLength                     ? "_L4096"
                 : engine.tracked_length() == 2048 || engine.tracked_length() == 512 ? "_short"
                                                                                       : "_other";
    if (engine.config().decimation != 2)
        group += "_dec" + std::to_string(engine.config().decimation);
    return group;
}

// TRACK_LENGTH field of a model setting
uint32_t track_length_field(const LmsConfig& config)
{
    return config.track_located ? uint32_t(config.tracked_length) & 0x1FFF : 0;
}

int result_register(int branch, int word)
{
    return 0x100 + 0x10 * branch + word;
}

struct FitEvent {
    long cycle;  // clk_lms cycle of the toggle
    int branch, status;
    long release = -1;  // clk_lms cycle of the last buffer release before it
};

struct BankModel {
    uint32_t words[2][ParamBanks::kWords] = {};
    int active = 0;
    bool ready = false;
    int commits = 0;
    int lms_writes = 0;
    int lms_commits = 0;
    int stray_writes = 0;  // writes while the bank was ready
};

struct HostOp {
    int branch;
    bool commit;
    int address;
    uint32_t data;
};

class EngineBench {
public:
    explicit EngineBench(VerilatedContext* context) : top_(new Vengine_bench(context))
    {
        top_->rst_lms = 1;
        top_->rst_bb = 1;
        top_->eval();
        for (int b = 0; b < kBranches; ++b) {
            uint32_t words[ParamBanks::kWords];
            ParamBanks::params_to_words(bench::thermal_params(b), words);
            for (int w = 0; w < ParamBanks::kWords; ++w) {
                banks_[b].words[0][w] = words[w];
                banks_[b].words[1][w] = kPoison;
            }
        }
        run_lms(4);
        top_->rst_bb = 0;
        top_->rst_lms = 0;
        run_lms(4);
    }

    // Advances to the next clock edge of either domain
    void step()
    {
        bool lms = next_lms_ <= next_bb_;
        now_ = lms ? next_lms_ : next_bb_;
        if (lms) {
            lms_high_ = !lms_high_;
            top_->clk_lms = lms_high_;
            next_lms_ += kLmsPeriod / 2 + (lms_high_ ? 0 : kLmsPeriod % 2);
        } else {
            bb_high_ = !bb_high_;
            top_->clk_bb = bb_high_;
            next_bb_ += kBbPeriod / 2;
        }
        top_->eval();
        if (lms && lms_high_)
            lms_edge();
        if (!lms && bb_high_)
            bb_edge();
    }

    void run_lms(long cycles)
    {
        long target = lms_cycle_ + cycles;
        while (lms_cycle_ < target)
            step();
    }

    bool run_until(const std::function<bool()>& done, long limit_cycles)
    {
        long limit = lms_cycle_ + limit_cycles;
        while (!done()) {
            if (lms_cycle_ >= limit)
                return false;
            step();
        }
        return true;
    }

    // Register access in clk_lms, answered in the cycle after the strobe
    uint32_t access(bool write, int address, uint32_t data, int* response = nullptr)
    {
        register_op_ = {write, address, data};
        register_state_ = 1;
        run_until([&] { return register_state_ == 3; }, 20);
        register_state_ = 0;
        if (response)
            *response = register_response_;
        return register_data_;
    }
    int write_register(int address, uint32_t data)
    {
        int response = -1;
        access(true, address, data, &response);
        return response;
    }
    uint32_t read_register(int address)
    {
        return access(false, address, 0);
    }

    // Host parameter port in clk_bb, one request a cycle
    void host(const HostOp& op) { host_ops_.push_back(op); }
    bool host_idle() const { return host_ops_.empty(); }

    void symbol_start(int branch)
    {
        BankModel& bank = banks_[branch];
        if (bank.ready) {
            bank.active ^= 1;
            bank.ready = false;
        }
    }

    void poison_writable(int branch)
    {
        BankModel& bank = banks_[branch];
        if (bank.ready)
            return;
        for (int w = 0; w < ParamBanks::kWords; ++w)
            bank.words[bank.active ^ 1][w] = kPoison;
    }

    void present(const Capture& capture)
    {
        present(std::make_shared<const BufferImage>(bench::buffer_image(capture)), capture.branch & 7);
    }
    void present(const std::shared_ptr<const BufferImage>& image, int branch)
    {
        buffers_.push_back({image, branch});
    }
    size_t buffers_waiting() const { return buffers_.size(); }

    // A clk_lms reset drops the buffer that the engine has taken, as the
    // capture does
    void reset_lms(bool high)
    {
        if (high && !top_->rst_lms && !buffers_.empty() && gap_ == 0) {
            buffers_.pop_front();
            gap_ = 2;
        }
        top_->rst_lms = high;
    }
    void reset_bb(bool high) { top_->rst_bb = high; }

    std::vector<FitEvent>& fits() { return fits_; }
    BankModel& bank(int branch) { return banks_[branch]; }
    int commit_count(int branch) const { return int((top_->host_commit_count >> (8 * branch)) & 0xFF); }
    bool host_blocked(int branch) const { return (top_->host_blocked >> branch) & 1; }
    bool writer_up() const { return top_->lms_writer_up; }
    long lms_cycle() const { return lms_cycle_; }
    long early_releases() const { return early_releases_; }
    long reset_toggles() const { return reset_toggles_; }
    bool fit_toggle() const { return top_->fit_toggle; }
    int host_refusals() const { return host_refusals_; }

private:
    struct Buffer {
        std::shared_ptr<const BufferImage> image;
        int branch;
    };
    struct RegisterOp {
        bool write;
        int address;
        uint32_t data;
    };

    void lms_edge()
    {
        ++lms_cycle_;

        // Capture memory, two cycles from address to word
        const BufferImage* image = buffers_.empty() || gap_ ? nullptr : buffers_.front().image.get();
        if (image) {
            top_->fit_reference = image->reference[size_t(pipe_[1].word)];
            top_->fit_observation = image->observation[size_t(pipe_[1].word)];
            top_->fit_meta = pipe_[1].meta < int(image->meta.size()) ? image->meta[size_t(pipe_[1].meta)] : 0;
        } else {
            top_->fit_reference = 0;
            top_->fit_observation = 0;
            top_->fit_meta = 0;
        }
        pipe_[1] = pipe_[0];
        pipe_[0] = {top_->fit_address & 0xFFF, top_->fit_meta_address & 0x7F};

        // Release frees the shown buffer, and the next one shows after a gap
        if (top_->fit_release) {
            if (buffers_.empty() || gap_)
                ++early_releases_;
            else
                buffers_.pop_front();
            last_release_ = lms_cycle_;
            buffer_index_ ^= 1;
            gap_ = 2;
        } else if (gap_ > 0) {
            --gap_;
        }
        bool show = !buffers_.empty() && gap_ == 0;
        top_->fit_ready = show;
        top_->fit_buffer = buffer_index_;
        top_->fit_branch = show ? buffers_.front().branch : 0;

        if (top_->fit_toggle != last_toggle_) {
            last_toggle_ = top_->fit_toggle;
            if (top_->rst_lms || lms_reset_seen_)
                ++reset_toggles_;
            else
                fits_.push_back({lms_cycle_, top_->fit_last_branch, top_->fit_last_status, last_release_});
        }
        lms_reset_seen_ = top_->rst_lms;

        // Register strobe for one cycle, answer in the next
        top_->reg_read = 0;
        top_->reg_write = 0;
        if (register_state_ == 2) {
            register_data_ = top_->reg_read_data;
            register_response_ = top_->reg_response;
            register_state_ = 3;
        }
        if (register_state_ == 1) {
            top_->reg_write = register_op_.write;
            top_->reg_read = !register_op_.write;
            top_->reg_address = uint16_t(register_op_.address);
            top_->reg_write_data = register_op_.data;
            register_state_ = 2;
        }
    }

    void bb_edge()
    {
        // Bank writes and commits leave the claim here
        for (int b = 0; b < kBranches; ++b) {
            BankModel& bank = banks_[b];
            if ((top_->param_write >> b) & 1) {
                if (bank.ready)
                    ++bank.stray_writes;
                else
                    bank.words[bank.active ^ 1][top_->param_address] = top_->param_data;
            }
            if ((top_->param_commit >> b) & 1) {
                ++bank.commits;
                bank.ready = true;
            }
            if ((top_->lms_param_write >> b) & 1)
                ++bank.lms_writes;
            if ((top_->lms_param_commit >> b) & 1)
                ++bank.lms_commits;
        }

        // One host request a cycle
        top_->host_param_write = 0;
        top_->host_param_commit = 0;
        if (host_sent_) {
            host_sent_ = false;
        } else if (!host_ops_.empty()) {
            const HostOp& op = host_ops_.front();
            if ((top_->host_blocked >> op.branch) & 1) {
                ++host_refusals_;
            } else if (op.commit) {
                top_->host_param_commit = uint8_t(1 << op.branch);
            } else {
                top_->host_param_write = uint8_t(1 << op.branch);
                top_->host_param_address = uint8_t(op.address);
                top_->host_param_data = op.data;
            }
            host_ops_.pop_front();
            host_sent_ = true;
        }

        uint8_t ready = 0, active = 0;
        for (int b = 0; b < kBranches; ++b) {
            ready |= uint8_t(banks_[b].ready) << b;
            active |= uint8_t(banks_[b].active) << b;
        }
        top_->bank_ready = ready;
        top_->bank_active = active;
    }

    struct Read {
        int word = 0, meta = 0;
    };

    std::unique_ptr<Vengine_bench> top_;
    long now_ = 0, next_lms_ = kLmsPeriod / 2, next_bb_ = 3000;
    bool lms_high_ = false, bb_high_ = false;
    long lms_cycle_ = 0;
    std::deque<Buffer> buffers_;
    int gap_ = 0;
    int buffer_index_ = 0;
    Read pipe_[2];
    bool last_toggle_ = false;
    std::vector<FitEvent> fits_;
    BankModel banks_[kBranches];
    std::deque<HostOp> host_ops_;
    bool host_sent_ = false;
    int host_refusals_ = 0;
    RegisterOp register_op_{};
    int register_state_ = 0;
    uint32_t register_data_ = 0;
    int register_response_ = 0;
    long early_releases_ = 0;
    long last_release_ = -1;
    bool lms_reset_seen_ = false;
    long reset_toggles_ = 0;
};

struct Tally {
    long checks = 0;
    long failed = 0;
    int printed = 0;
};

// What happens around one fit
struct Plan {
    std::function<void(long)> during;  // called every 64 clk_lms cycles with the cycles since presented
    bool refused = false;              // the bank is not free for the engine
    bool dropped = false;              // cleared during the fit
    bool either = false;               // a late clear may come after the write started
    bool host_acts = false;            // the host writes the branch during the fit, or a reset ends a write
    int kind = kAnyKind;               // full, tracked or retried in the model
    std::vector<Capture> behind;       // buffers that fill while this one is fitted
};

// Host, settings and model side of one run of fits
class Runner {
public:
    Runner(VerilatedContext* context, const LmsConfig& config)
        : context_(context), config_(config)
    {
        restart(config);
    }

    // A fresh bench and model, with the settings written through the registers
    void restart(const LmsConfig& config)
    {
        config_ = config;
        bench_ = std::make_unique<EngineBench>(context_);
        model_ = std::make_unique<LmsEngine>(config);
        reports_ = 0;
        write_settings();
    }

    // New settings for the next fits. The model engine takes its settings
    // only when built, so its sums move over to a new one.
    void set(const LmsConfig& config)
    {
        auto next = std::make_unique<LmsEngine>(config);
        for (int b = 0; b < kBranches; ++b)
            const_cast<NormalSums&>(next->sums(b)) = model_->sums(b);
        model_ = std::move(next);
        config_ = config;
        write_settings();
    }
    const LmsConfig& config() const { return config_; }

    // After a clk_lms reset the sums are empty, the settings back at reset
    // and the fit count at zero
    void lms_was_reset()
    {
        model_ = std::make_unique<LmsEngine>(config_);
        reports_ = 0;
        check_fits("FITS after the clk_lms reset");
        write_settings();
    }

    // Compare FITS with the reports since the last clk_lms reset
    uint32_t check_fits(const std::string& what)
    {
        uint32_t fits = bench_->read_register(kFits);
        compare(what, fits, std::min(reports_, kFitsStop));
        return fits;
    }

    void write_settings()
    {
        const struct {
            int address;
            uint32_t value;
        } settings[] = {
            {kTargetGain, config_.target_gain},
            {kPowerThreshold, config_.power_threshold},
            {kDecimation, uint32_t(config_.decimation)},
            {kForgetShift, uint32_t(config_.forget_shift)},
            {kRidgeShift, uint32_t(config_.ridge_shift)},
            {kSweeps, uint32_t(config_.sweeps)},
            {kRelaxationShift, uint32_t(config_.relaxation_shift)},
            {kPositionShift, uint32_t(config_.position_shift)},
            {kMinSamples, uint32_t(config_.min_samples)},
            {kResidualShift, uint32_t(config_.residual_shift)},
            {kLimitW0, uint32_t(config_.limit_w0)},
            {kLimitWk, uint32_t(config_.limit_wk)},
            {kTrackLength, track_length_field(config_)},
        };
        for (const auto& setting : settings) {
            int response = bench_->write_register(setting.address, setting.value);
            uint32_t back = bench_->read_register(setting.address);
            if (response != 0 || back != setting.value) {
                ++tally_.checks;
                ++tally_.failed;
                std::printf("FAIL settings: register 0x%03x written 0x%x, response %d, read 0x%x\n",
                            setting.address, setting.value, response, back);
            }
        }
    }

    // Capture of the branch under its present host commit count
    Capture capture(SourceConfig source)
    {
        source.commits = uint8_t(bench_->commit_count(source.branch));
        source.active_bank = bench_->bank(source.branch).active;
        return bench::make_capture(source);
    }


    // Presents one capture, waits for its fit and compares the outcome
    FitEvent fit(const std::string& name, const Capture& capture, const Plan& plan = Plan())
    {
        Tally before = tally_;
        current_ = name;
        int branch = capture.branch & 7;
        bench_->poison_writable(branch);
        BankModel start = bench_->bank(branch);
        LmsEngine saved = *model_;
        size_t seen = bench_->fits().size();
        bench_->present(capture);
        for (const Capture& next : plan.behind)
            bench_->present(next);

        long presented = bench_->lms_cycle();
        long called = -1;
        long clears = clears_;
        bool ended = bench_->run_until(
            [&] {
                long since = bench_->lms_cycle() - presented;
                if (plan.during && since != called) {
                    called = since;
                    plan.during(since);
                }
                return bench_->fits().size() > seen;
            },
            2000000);
        last_index_ = seen;
        check(ended, "fit toggle", "within 2,000,000 cycles", "none");
        if (!ended) {
            report(name, before, "no fit");
            return {-1, -1, -1, -1};
        }
        ++reports_;

        // Let the bank write settle in clk_bb before looking at the bank
        FitEvent event = bench_->fits()[seen];
        event.cycle -= presented;
        event.release -= presented;
        bench_->run_lms(64);

        // Model side
        FitResult result;
        int wanted;
        *model_ = saved;
        bool dropped = plan.dropped && clears_ != clears;
        if (dropped) {
            model_->take(capture);
            model_->clear(branch);
            result = model_->finish();
            wanted = int(result.status);
        } else {
            result = model_->fit(capture);
            wanted = int(result.status);
            if (result.status == FitStatus::Ok && (plan.refused || capture.commits != bench_->commit_count(branch)))
                wanted = kStatusRefused;
        }
        if (dropped && plan.either && event.status != kStatusDropped) {
            *model_ = saved;
            result = model_->fit(capture);
            model_->clear(branch);
            wanted = int(result.status);
        }

        compare("fit branch", event.branch, branch);
        compare("fit status", event.status, wanted);
        compare("FIT_STATUS", bench_->read_register(result_register(branch, 0)) & 7, wanted);

        // A buffer behind this one has reported too by now, so the count is
        // checked after its own report
        if (plan.behind.empty())
            check_fits("FITS");

        // A case that the model does not fit as intended tests something else
        int kind = !result.tracked ? kFull
                   : !result.retried ? kTracked
                   : result.position > saved.sums(branch).position ? kRetriedLater
                                                                   : kRetriedEarlier;
        bool retried = kind == kRetriedLater || kind == kRetriedEarlier;
        if (plan.kind != kAnyKind && wanted != kStatusDropped)
            check(kind == plan.kind || (plan.kind == kRetried && retried), "model fit kind",
                  kKindNames[plan.kind], kKindNames[kind]);

        if (wanted != kStatusDropped && wanted != 1 && wanted != 2) {
            uint32_t position = bench_->read_register(result_register(branch, 1));
            int expected_position = saved.locate(saved.sums(branch), result.alignment.position);
            compare("FIT_POSITION P", int(position << 18) >> 18, expected_position);
            compare("FIT_POSITION Pc", int(position << 2) >> 18, result.alignment.position);
            compare("FIT_USED", bench_->read_register(result_register(branch, 2)), result.used);
            uint64_t error = bench_->read_register(result_register(branch, 3)) |
                             uint64_t(bench_->read_register(result_register(branch, 4))) << 32;
            uint64_t target = bench_->read_register(result_register(branch, 5)) |
                              uint64_t(bench_->read_register(result_register(branch, 6))) << 32;
            compare("FIT_ERROR", int64_t(error), result.error);
            compare("FIT_TARGET", int64_t(target), result.target_energy);
        }

        // Fit time against the bench and against the model's count, which
        // the closed-loop study uses. A buffer behind this one ends later
        // and owns the registers by then.
        long fit_cycles = long(bench_->read_register(kFitCycles));
        if (plan.behind.empty()) {
            compare("FIT_BRANCH_CYCLES", long(bench_->read_register(result_register(branch, 7))), fit_cycles);
            check(std::labs(fit_cycles - event.cycle) <= 8, "FIT_CYCLES",
                  "within 8 of the " + std::to_string(event.cycle) + " cycles seen", std::to_string(fit_cycles));
            bool full_length = result.status == FitStatus::Ok || result.status == FitStatus::OutOfRange;
            if (full_length && wanted != kStatusDropped) {
                std::string group = timing_group("fit_time", *model_, result);
                timings_[group].push_back({name, fit_cycles, long(model_->cycles(result.tracked, result.retried))});
            }
        }

        // The committed set, or no write by the engine
        const BankModel& bank = bench_->bank(branch);
        int lms_commits = bank.lms_commits - start.lms_commits;
        int lms_writes = bank.lms_writes - start.lms_writes;
        compare("stray writes to a ready bank", bank.stray_writes, start.stray_writes);
        compare("releases without a buffer shown", bench_->early_releases(), 0);
        if (wanted == kStatusOk) {
            compare("engine commits", lms_commits, 1);
            compare("engine words", lms_writes, ParamBanks::kWords);
            compare("bank ready after the commit", bank.ready, 1);
            uint32_t words[ParamBanks::kWords];
            ParamBanks::params_to_words(result.params, words);
            for (int w = 0; w < ParamBanks::kWords; ++w)
                compare("bank word " + std::to_string(w), bank.words[bank.active ^ 1][w], words[w]);
            bench_->symbol_start(branch);
        } else {
            compare("engine commits", lms_commits, 0);
            bool count_moved = capture.commits != bench_->commit_count(branch);
            if (wanted != kStatusRefused || count_moved)
                compare("engine words", lms_writes, 0);
            if (!plan.host_acts)
                for (int w = 0; w < ParamBanks::kWords; ++w)
                    compare("untouched word " + std::to_string(w), bank.words[bank.active ^ 1][w],
                            start.words[start.active ^ 1][w]);
        }

        char detail[200];
        std::snprintf(detail, sizeof detail, "status %d (%s, %s), used %d, P %d, %ld cycles, FIT_CYCLES %ld",
                      event.status, fit_status_name(FitStatus(wanted)),
                      wanted == kStatusDropped ? "dropped" : kKindNames[kind], result.used, result.position,
                      event.cycle, fit_cycles);
        report(name, before, detail);
        return event;
    }

    // A waiting buffer dropped without a fit
    void expect_dropped_report(const std::string& name, int branch)
    {
        Tally before = tally_;
        current_ = name;
        size_t seen = last_index_ + 1;
        bool ended = bench_->run_until([&] { return bench_->fits().size() > seen; }, 200000);
        check(ended, "fit toggle", "a report", "none");
        if (ended) {
            ++reports_;
            compare("fit branch", bench_->fits()[seen].branch, branch);
            compare("fit status", bench_->fits()[seen].status, kStatusDropped);
            compare("buffers left", long(bench_->buffers_waiting()), 0);
            bench_->run_lms(8);
            check_fits("FITS");
        }
        report(name, before, "");
    }

    // Reports of one branch dropped by clears, two a round. A clear drops
    // the fit in flight and marks the branch, so the buffer waiting behind
    // it is dropped too. The round then waits until the engine has found no
    // buffer waiting, which ends the mark. The checks of all rounds are
    // summed, so that the stream adds a few checks, not thousands.
    long drop_stream(const std::shared_ptr<const BufferImage>& image, int branch, long count)
    {
        size_t seen = bench_->fits().size();
        long reports = 0, not_fitting = 0, refused_clears = 0, late = 0, fits_off = 0;
        std::string first_off;
        while (reports < count) {
            long round = std::min(2L, count - reports);
            for (long k = 0; k < round; ++k)
                bench_->present(image, branch);

            // Clear once the engine has taken the first buffer
            int polls = 0;
            while ((bench_->read_register(kEngineStatus) & 1) == 0 && ++polls < 20) {
            }
            not_fitting += polls >= 20;
            refused_clears += bench_->write_register(kClear, 1u << branch) != 0;
            model_->clear(branch);
            ++clears_;

            // Wait for both reports, then read the count
            size_t wanted = seen + size_t(reports + round);
            bool ended = bench_->run_until(
                [&] { return bench_->fits().size() >= wanted && bench_->buffers_waiting() == 0; }, 5000);
            late += !ended;
            bench_->run_lms(20);
            reports = long(bench_->fits().size() - seen);
            long expected = std::min(reports_ + reports, kFitsStop);
            uint32_t fits = bench_->read_register(kFits);
            if (long(fits) != expected && fits_off++ == 0)
                first_off = std::to_string(fits) + " against " + std::to_string(expected);
            if (!ended || polls >= 20)
                break;
        }

        long other = 0;
        for (size_t k = seen; k < bench_->fits().size(); ++k)
            other += bench_->fits()[k].branch != branch || bench_->fits()[k].status != kStatusDropped;
        compare("rounds without ENGINE_STATUS fitting before the clear", not_fitting, 0);
        compare("CLEAR responses other than 0", refused_clears, 0);
        compare("rounds without their reports within 5,000 cycles", late, 0);
        compare("reports of the stream", reports, count);
        compare("reports other than dropped on the branch", other, 0);
        compare("releases without a buffer shown", bench_->early_releases(), 0);
        check(fits_off == 0, "FITS after every round", "the reports since the reset",
              std::to_string(fits_off) + " rounds off, the first FITS " + first_off);
        reports_ += reports;
        return reports;
    }

    void clear(int branch)
    {
        compare("CLEAR response", bench_->write_register(kClear, 1u << branch), 0);
        model_->clear(branch);
        ++clears_;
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
        if (tally_.printed++ < 60)
            std::printf("FAIL %s: %s expected %s, seen %s\n", current_.c_str(), what.c_str(), wanted.c_str(),
                        seen.c_str());
    }

    void report(const std::string& name, const Tally& before, const std::string& detail)
    {
        long failed = tally_.failed - before.failed;
        long checks = tally_.checks - before.checks;
        std::printf("test %s: %s (%ld checks, %ld failed) %s\n", name.c_str(), failed ? "FAIL" : "ok", checks,
                    failed, detail.c_str());
        std::fflush(stdout);
        ++(failed ? cases_failed_ : cases_passed_);
    }

    // FIT_CYCLES of every fit that ran to its end, by kind and length,
    // within 2 percent of the model's count or within kTimingSpread
    void timing_cases()
    {
        for (const auto& [group, fits] : timings_) {
            start_case(group);
            double worst = 0.0;
            for (const Timing& fit : fits) {
                double off = 100.0 * double(fit.seen - fit.wanted) / double(fit.wanted);
                if (std::abs(off) > std::abs(worst))
                    worst = off;
                check(std::labs(fit.seen - fit.wanted) <= std::max(fit.wanted / 50, kTimingSpread),
                      "FIT_CYCLES of " + fit.name, std::to_string(fit.wanted) + " within 2 percent or 800",
                      std::to_string(fit.seen));
            }
            char detail[120];
            std::snprintf(detail, sizeof detail, "%zu fits, model %ld cycles, worst %+.1f percent", fits.size(),
                          fits.front().wanted, worst);
            end_case(detail);
        }
    }

    void start_case(const std::string& name)
    {
        current_ = name;
        case_before_ = tally_;
    }
    void end_case(const std::string& detail) { report(current_, case_before_, detail); }

    EngineBench& bench() { return *bench_; }
    LmsEngine& model() { return *model_; }
    const Tally& tally() const { return tally_; }
    int cases_passed() const { return cases_passed_; }
    int cases_failed() const { return cases_failed_; }

private:
    VerilatedContext* context_;
    LmsConfig config_;
    std::unique_ptr<EngineBench> bench_;
    std::unique_ptr<LmsEngine> model_;
    Tally tally_, case_before_;
    std::string current_;
    int cases_passed_ = 0, cases_failed_ = 0;
    size_t last_index_ = 0;
    long clears_ = 0;
    long reports_ = 0;  // fit reports since the last clk_lms reset

    struct Timing {
        std::string name;
        long seen, wanted;
    };
    std::map<std::string, std::vector<Timing>> timings_;
};

LmsConfig nominal_config()
{
    LmsConfig config;
    config.target_gain = bench::nominal_target_gain();
    return config;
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
    auto wanted = [&](const char* name) { return only.empty() || ("," + only + ",").find("," + std::string(name) + ",") != std::string::npos; };

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    std::printf("lms_engine: scope %s, seed %llu\n", scope.c_str(), static_cast<unsigned long long>(seed));
    std::fflush(stdout);

    Runner runner(context.get(), nominal_config());
    EngineBench* bench = &runner.bench();
    auto source = [&](int branch, uint64_t offset) { return bench::good_source(branch, seed * 1000 + offset); };

    // Reset values of the slice
    if (wanted("registers")) {
        runner.start_case("reset_values");
        bench->reset_lms(true);
        bench->run_lms(3);
        bench->reset_lms(false);
        bench->run_lms(3);
        runner.compare("ID", bench->read_register(0x000), 0x6C6D0002);
        const int addresses[] = {kTargetGain, kPowerThreshold, kDecimation, kForgetShift, kRidgeShift, kSweeps,
                                 kRelaxationShift, kPositionShift, kMinSamples, kResidualShift, kLimitW0, kLimitWk,
                                 kEngineStatus, kFits, kTrackLength};
        const uint32_t values[] = {0, 1u << 22, 2, 4, 12, 32, 0, 2, 128, 2, 98304, 98304, 0, 0, 2048};
        for (int k = 0; k < 15; ++k)
            runner.compare("reset value of register " + std::to_string(addresses[k]),
                           bench->read_register(addresses[k]), values[k]);
        int response = -1;
        bench->access(false, 0x012, 0, &response);
        runner.compare("missing word response", response, 2);
        runner.compare("ID write response", bench->write_register(0x000, 1), 1);
        runner.end_case("");

        // TRACK_LENGTH holds any 13-bit value, and the front limits it
        runner.start_case("track_length_register");
        for (uint32_t value : {0u, 1u, 511u, 512u, 2048u, 4096u, 4097u, 8191u}) {
            runner.compare("TRACK_LENGTH write response", bench->write_register(kTrackLength, value), 0);
            runner.compare("TRACK_LENGTH read back", bench->read_register(kTrackLength), value);
        }
        runner.lms_was_reset();
        runner.end_case("");
    }

    // Fits that commit, then one of every status that does not. Later
    // captures of a branch come through the same observation path, so they
    // are tracked at its position.
    auto plan_of = [](int kind) {
        Plan plan;
        plan.kind = kind;
        return plan;
    };
    SourceConfig path_2 = source(2, 1);
    auto near = [&](uint64_t offset, int shift) {
        return runner.capture(bench::same_path(path_2, seed * 1000 + offset, shift));
    };
    if (wanted("statuses")) {
        runner.fit("ok_first", runner.capture(path_2), plan_of(kFull));
        runner.fit("ok_second", near(2, 0), plan_of(kTracked));
        SourceConfig path_5 = source(5, 3);
        runner.fit("ok_branch_5", runner.capture(path_5), plan_of(kFull));
        SourceConfig dirty = bench::same_path(path_5, seed * 1000 + 15);
        dirty.dirty_copy = true;
        runner.fit("ok_dirty_copy", runner.capture(dirty), plan_of(kTracked));

        Capture mixed = near(4, 0);
        mixed.reference[1000].bank ^= 1;
        runner.fit("bank_mixed", mixed);
        Capture tail = near(16, 0);
        for (size_t n = 2048; n < tail.reference.size(); ++n)
            tail.reference[n].bank ^= 1;
        runner.fit("tracked_bank_from_word_2048", tail, plan_of(kTracked));

        // Checks of a full fit, on the unlocated branch
        runner.clear(2);
        Capture late_mixed = near(17, 0);
        late_mixed.reference[3000].bank ^= 1;
        runner.fit("bank_mixed_full", late_mixed);

        SourceConfig flat = source(2, 5);
        flat.observation = bench::nominal_observation(flat.setup.pre_delay, 0.0);
        runner.fit("no_lag", runner.capture(flat), plan_of(kFull));

        Capture short_capture = near(6, 0);
        for (size_t n = 200; n < short_capture.reference.size(); ++n)
            short_capture.reference[n].on = false;
        runner.fit("few_samples", short_capture, plan_of(kFull));

        Capture rotated = near(7, 0);
        for (Sample& y : rotated.observation)
            y = Sample{int16_t(-y.q), y.i};
        runner.fit("poor_fit", rotated, plan_of(kFull));

        LmsConfig tight = runner.config();
        tight.limit_w0 = 1000;
        runner.set(tight);
        runner.fit("out_of_range_w0", near(8, 0), plan_of(kFull));
        tight.limit_w0 = 98304;
        tight.limit_wk = 10;
        runner.set(tight);
        runner.fit("out_of_range_wk", near(14, 0), plan_of(kTracked));
        runner.set(nominal_config());
        runner.fit("ok_after_out_of_range", near(9, 0), plan_of(kTracked));
    }

    // Tracked fits on branch 2: at the branch position, retried a sample
    // later and earlier, a retry that fails and unlocates the branch, and
    // every TRACK_LENGTH range
    if (wanted("tracked")) {
        runner.clear(2);
        runner.fit("locate_for_tracked", runner.capture(path_2), plan_of(kFull));
        runner.fit("tracked_ok", near(30, 0), plan_of(kTracked));
        runner.fit("tracked_retry_later", near(31, 1), plan_of(kRetriedLater));
        runner.fit("tracked_retry_earlier", near(32, 0), plan_of(kRetriedEarlier));

        Capture silent = near(33, 0);
        for (Sample& y : silent.observation)
            y = Sample();
        runner.fit("tracked_no_lag", silent, plan_of(kTracked));
        Capture short_capture = near(34, 0);
        for (size_t n = 200; n < short_capture.reference.size(); ++n)
            short_capture.reference[n].on = false;
        runner.fit("tracked_few_samples", short_capture, plan_of(kTracked));

        Capture rotated = near(35, 0);
        for (Sample& y : rotated.observation)
            y = Sample{int16_t(-y.q), y.i};
        runner.fit("tracked_retry_fails", rotated, plan_of(kRetried));
        runner.fit("after_retry_fails", near(36, 0), plan_of(kFull));

        runner.fit("tracked_before_clear", near(37, 0), plan_of(kTracked));
        runner.clear(2);
        runner.fit("after_clear_idle", near(38, 0), plan_of(kFull));

        std::vector<int> lengths = {0, 1, 511, 512, 4096, 4097, 8191};
        if (full)
            for (int length : {513, 1000, 2047, 3001, 4095})
                lengths.push_back(length);
        uint64_t offset = 40;
        for (int length : lengths) {
            LmsConfig config = nominal_config();
            config.track_located = length != 0;
            config.tracked_length = length;
            config.min_samples = length != 0 && length <= 1000 ? 32 : 128;
            runner.set(config);
            runner.fit("track_length_" + std::to_string(length), near(offset++, 0),
                       plan_of(length == 0 ? kFull : kTracked));
        }
        LmsConfig longest = nominal_config();
        longest.tracked_length = 4096;
        runner.set(longest);
        runner.fit("track_length_4096_retry", near(offset, 1), plan_of(kRetriedLater));
        runner.set(nominal_config());
    }

    // Write refused: the other bank ready, the host owning the writable
    // bank, and the host commit of finding C1 while the fit runs
    if (wanted("refused")) {
        uint32_t words[ParamBanks::kWords];
        ParamBanks::params_to_words(bench::thermal_params(3), words);
        for (int w = 0; w < ParamBanks::kWords; ++w)
            bench->host({3, false, w, words[w]});
        bench->host({3, true, 0, 0});
        bench->run_lms(200);
        Plan plan;
        plan.refused = true;
        SourceConfig path_3 = source(3, 10);
        plan.kind = kFull;
        runner.fit("refused_bank_ready", runner.capture(path_3), plan);
        plan.kind = kTracked;
        bench->symbol_start(3);

        bench->host({3, false, 40, 65536});
        bench->run_lms(50);
        runner.fit("refused_host_owns", runner.capture(bench::same_path(path_3, seed * 1000 + 11)), plan);
        for (int w = 0; w < ParamBanks::kWords; ++w)
            bench->host({3, false, w, words[w]});
        bench->host({3, true, 0, 0});
        bench->run_lms(300);
        bench->symbol_start(3);

        // Finding C1: a host commit after the capture was taken
        Capture old = runner.capture(bench::same_path(path_3, seed * 1000 + 12));
        Plan commit_plan;
        commit_plan.host_acts = true;
        commit_plan.kind = kTracked;
        commit_plan.during = [&](long since) {
            if (since != 2000)
                return;
            for (int w = 0; w < ParamBanks::kWords; ++w)
                bench->host({3, false, w, words[w]});
            bench->host({3, true, 0, 0});
        };
        int before = bench->commit_count(3);
        runner.fit("refused_host_commit_c1", old, commit_plan);
        runner.compare("host commit count moved", bench->commit_count(3), (before + 1) & 0xFF);
        bench->symbol_start(3);
        runner.fit("ok_after_host_commit", runner.capture(bench::same_path(path_3, seed * 1000 + 13)),
                   plan_of(kTracked));
    }

    // Finding C1 with a clear: the host commits new poles and clears while
    // the fit runs and a second buffer of the branch waits
    if (wanted("clear_c1")) {
        uint32_t words[ParamBanks::kWords];
        BranchParams changed = bench::thermal_params(4);
        changed.a[2] = 4321;
        ParamBanks::params_to_words(changed, words);
        Capture first = runner.capture(source(4, 20));
        Capture second = runner.capture(source(4, 21));
        runner.fit("locate_branch_4", runner.capture(source(4, 22)), plan_of(kFull));
        Plan plan;
        plan.dropped = true;
        plan.host_acts = true;
        plan.behind.push_back(second);
        plan.during = [&](long since) {
            if (since == 2000) {
                for (int w = 0; w < ParamBanks::kWords; ++w)
                    bench->host({4, false, w, words[w]});
                bench->host({4, true, 0, 0});
            }
            if (since == 3000) {
                bench->symbol_start(4);
                runner.clear(4);
            }
        };
        runner.fit("clear_c1_fit_dropped", first, plan);
        runner.expect_dropped_report("clear_c1_waiting_dropped", 4);
        runner.compare("host set active", bench->bank(4).words[bench->bank(4).active][2], words[2]);
        runner.fit("after_clear_c1", runner.capture(source(4, 23)), plan_of(kFull));
    }

    // Finding C3: a clear in every step of a fit. The undisturbed fit gives
    // the length and the release of the buffer, which comes once the front
    // is done and the parameter copy taken. The fold, solve and write follow
    // the release. A clear in the last 110 cycles may come after the write
    // started, which then completes.
    if (wanted("clear_c3")) {
        Capture probe = runner.capture(source(6, 30));
        runner.clear(6);
        FitEvent undisturbed = runner.fit("c3_undisturbed", probe, plan_of(kFull));
        long length = undisturbed.cycle > 0 ? undisturbed.cycle : 300000;
        long release = undisturbed.release > 0 ? undisturbed.release : length - 12000;
        long back_part = length - release;
        std::printf("clear_c3: fit of %ld cycles, buffer released at cycle %ld\n", length, release);
        std::vector<long> before_end = {length - 500, length - release / 3, length - release * 2 / 3,
                                        back_part + 40};
        for (double part : {0.005, 0.01, 0.02, 0.05, 0.1, 0.2, 0.4, 0.6, 0.8, 0.95})
            before_end.push_back(back_part - long(part * double(back_part)));
        for (long back : {200L, 130L, 100L, 60L, 20L, 4L})
            before_end.push_back(back);
        if (full)
            for (long back = back_part - 7; back > 0; back -= back_part / 40)
                before_end.push_back(back);
        for (long back : before_end) {
            long at = length - back;
            runner.clear(6);
            Plan plan;
            plan.dropped = true;
            plan.either = back <= 110;
            plan.during = [&, at](long since) {
                if (since == at)
                    runner.clear(6);
            };
            runner.fit("clear_c3_at_" + std::to_string(at) + "_of_" + std::to_string(length), probe, plan);
        }

        // Finding C1 late in a fit: a host commit early on, and the clear in
        // the back-substitution, after the sums have been solved
        uint32_t words[ParamBanks::kWords];
        BranchParams changed = bench::thermal_params(6);
        changed.a[4] = 77777;
        ParamBanks::params_to_words(changed, words);
        Plan late;
        late.dropped = true;
        late.host_acts = true;
        late.during = [&](long since) {
            if (since == 2000) {
                for (int w = 0; w < ParamBanks::kWords; ++w)
                    bench->host({6, false, w, words[w]});
                bench->host({6, true, 0, 0});
            }
            if (since == 3000)
                bench->symbol_start(6);
            if (since == length - 200)
                runner.clear(6);
        };
        runner.fit("clear_c1_late", probe, late);
        runner.compare("host set active", bench->bank(6).words[bench->bank(6).active][4], words[4]);
        runner.fit("after_clear_c3", runner.capture(source(6, 200)), plan_of(kFull));
    }

    // Finding C3 in a tracked fit. Each clear unlocates the branch, so a full
    // fit of the same capture locates it again, always at the same position.
    if (wanted("clear_tracked")) {
        SourceConfig path_6 = source(6, 30);
        Capture locating = runner.capture(path_6);
        Capture tracked = runner.capture(bench::same_path(path_6, seed * 1000 + 31));
        runner.clear(6);
        runner.fit("locate_for_tracked_c3", locating, plan_of(kFull));
        FitEvent undisturbed = runner.fit("tracked_c3_undisturbed", tracked, plan_of(kTracked));
        long length = undisturbed.cycle > 0 ? undisturbed.cycle : 100000;
        long release = undisturbed.release > 0 ? undisturbed.release : length - 9000;
        std::printf("clear_tracked: fit of %ld cycles, buffer released at cycle %ld\n", length, release);
        std::vector<long> points = {500, release / 2, release - 40, release + 40, length - 2000, length - 200,
                                    length - 60, length - 4};
        if (full)
            for (long at = 1000; at < length; at += length / 30)
                points.push_back(at);
        for (long at : points) {
            runner.clear(6);
            runner.fit("locate_for_tracked_at_" + std::to_string(at), locating, plan_of(kFull));
            Plan plan;
            plan.dropped = true;
            plan.either = length - at <= 110;
            plan.during = [&, at](long since) {
                if (since == at)
                    runner.clear(6);
            };
            runner.fit("clear_tracked_at_" + std::to_string(at) + "_of_" + std::to_string(length), tracked, plan);
        }
        runner.clear(6);
        runner.fit("after_clear_tracked", tracked, plan_of(kFull));
    }

    // Longer runs: fits on every branch with noise, gain and phase errors,
    // some of them rejected
    if (full && wanted("random")) {
        for (int k = 0; k < 24; ++k) {
            int branch = int((seed * 7 + uint64_t(k) * 3) % 8);
            SourceConfig random_source = source(branch, 300 + uint64_t(k));
            random_source.amplifier.gain_db = 0.08 * ((k % 7) - 3);
            random_source.amplifier.phase_deg = 3.0 * ((k % 5) - 2);
            random_source.observation.noise_rms = 3.0;
            random_source.setup.offset = 100 + 211 * k;
            runner.fit("random_" + std::to_string(k), runner.capture(random_source));
        }
    }

    // A clk_bb reset during the bank write, and a clk_lms reset during a fit
    if (wanted("resets")) {
        // Both resets are timed from a full fit, so the branch is cleared
        // before each
        SourceConfig path_1 = source(1, 400);
        Capture probe = runner.capture(path_1);
        runner.clear(1);
        FitEvent undisturbed = runner.fit("resets_undisturbed", probe, plan_of(kFull));
        long length = undisturbed.cycle > 0 ? undisturbed.cycle : 300000;

        Plan write_reset;
        write_reset.refused = true;
        write_reset.host_acts = true;
        write_reset.during = [&](long since) {
            if (since == length - 60)
                bench->reset_bb(true);
            if (since == length - 55)
                bench->reset_bb(false);
        };
        write_reset.kind = kFull;
        runner.clear(1);
        runner.fit("bb_reset_in_write", probe, write_reset);
        runner.compare("bank ready after the bb reset", bench->bank(1).ready, 0);
        runner.fit("after_bb_reset", runner.capture(bench::same_path(path_1, seed * 1000 + 402)), plan_of(kTracked));

        // An odd number of fits leaves fit_toggle high before the reset
        if (!bench->fit_toggle())
            runner.fit("to_odd_toggle", runner.capture(source(3, 403)));
        runner.clear(1);
        runner.start_case("lms_reset_in_fit");
        size_t fits = bench->fits().size();
        BankModel before = bench->bank(1);
        bench->present(runner.capture(source(1, 404)));
        bench->run_lms(length / 2);
        bench->reset_lms(true);
        bench->run_lms(10);
        bench->reset_lms(false);
        bench->run_lms(300000);
        runner.compare("fits reported", long(bench->fits().size()), long(fits));
        runner.compare("fit_toggle changes at the reset", bench->reset_toggles(), 0);
        runner.compare("engine words", bench->bank(1).lms_writes - before.lms_writes, 0);
        runner.compare("engine commits", bench->bank(1).lms_commits - before.lms_commits, 0);
        runner.lms_was_reset();
        runner.end_case("");
        runner.fit("after_lms_reset", runner.capture(source(1, 405)), plan_of(kFull));
    }

    // Finding C5: clk_lms held in reset across a bb reset, then a host write
    if (wanted("reset_c5")) {
        runner.start_case("reset_c5_host_write");
        bench->reset_lms(true);
        bench->run_lms(20);
        bench->reset_bb(true);
        bench->run_lms(5);
        runner.check(!bench->host_blocked(7), "host_blocked of branch 7", "low during the bb reset", "high");
        bench->reset_bb(false);
        bool blocked = bench->run_until([&] { return bench->host_blocked(7); }, 4);
        runner.check(blocked, "host_blocked of branch 7", "high after the bb reset while the writer is down", "low");
        bool free = bench->run_until([&] { return !bench->host_blocked(7); }, 64);
        runner.check(free, "host_blocked of branch 7", "low within 64 clk_lms cycles of the bb reset", "high");
        int commits = bench->bank(7).commits;
        bench->poison_writable(7);
        bench->host({7, false, 5, 0x1234});
        bench->host({7, true, 0, 0});
        bench->run_lms(20);
        runner.compare("host refusals", bench->host_refusals(), 0);
        BankModel& bank = bench->bank(7);
        runner.compare("host commit landed", bank.commits - commits, 1);
        runner.compare("host word landed", bank.words[bank.active ^ 1][5], 0x1234);
        bench->symbol_start(7);
        bench->reset_lms(false);
        bench->run_lms(100);
        runner.lms_was_reset();
        runner.end_case("");
        runner.fit("after_reset_c5", runner.capture(source(7, 70)), plan_of(kFull));
    }

    // FITS stops at 65,535. Buffers dropped by a clear are the quickest
    // reports, and they count, because a dropped buffer is reported as a fit
    // with status dropped (specification, Clear and dropped fits).
    if (wanted("fits_stop")) {
        runner.start_case("fits_stop");
        auto started = std::chrono::steady_clock::now();
        long cycles = bench->lms_cycle();
        bench->reset_lms(true);
        bench->run_lms(10);
        bench->reset_lms(false);
        bench->run_lms(100);
        runner.lms_was_reset();
        auto image = std::make_shared<const BufferImage>(bench::buffer_image(runner.capture(source(0, 500))));

        // Run up to one below the stop, onto it, then past it
        long total = 0;
        for (long count : {kFitsStop - 1, 1L, 3L}) {
            total += runner.drop_stream(image, 0, count);
            uint32_t fits = runner.check_fits("FITS");
            std::printf("fits_stop: %ld reports since the reset, FITS %u\n", total, fits);
            std::fflush(stdout);
        }

        // Count again from zero after a clk_lms reset
        bench->reset_lms(true);
        bench->run_lms(10);
        bench->reset_lms(false);
        bench->run_lms(100);
        runner.lms_was_reset();
        runner.drop_stream(image, 0, 2);
        uint32_t fits = runner.check_fits("FITS after the reset");
        std::printf("fits_stop: 2 reports after the clk_lms reset, FITS %u\n", fits);

        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
        char detail[120];
        std::snprintf(detail, sizeof detail, "%ld reports, %ld clk_lms cycles, %.1f s", total + 2,
                      bench->lms_cycle() - cycles, seconds);
        runner.end_case(detail);
    }

    runner.timing_cases();

    std::printf("%ld checks, %ld failed\n", runner.tally().checks, runner.tally().failed);
    std::printf("%d passed, %d failed\n", runner.cases_passed(), runner.cases_failed());
    return runner.cases_failed() == 0 && runner.cases_passed() > 0 ? 0 : 1;
}
