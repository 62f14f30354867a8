// Capture testbench
#include <algorithm>
#include <array>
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

#include "Vcapture.h"
#include "lms/capture.hpp"
#include "lms/schedule.hpp"
#include "txc/banks.hpp"
#include "txc/branch.hpp"
#include "txc/io.hpp"
#include "txc/traffic.hpp"

using namespace txc;

namespace {

// Clock periods in ps. clk_obs runs 40 ppm fast, so the observation window
// opens at a phase that slides against the strobes.
constexpr long kBbPeriod = 8138;
constexpr long kObsPeriod = 10850;
constexpr long kLmsPeriod = 16277;

constexpr int kLength = Capture::kLength;
constexpr int kCopyLatency = 2;
constexpr int kSnapshotValid = 24;
constexpr int kSelectLatency = 9;  // clk_bb cycles from the select toggle to its acknowledge

// capture slice registers
constexpr int kControl = 0x001;
constexpr int kStatus = 0x002;
constexpr int kCountsStarted = 0x003;
constexpr int kCountsCancelled = 0x004;
constexpr int kBranchMask = 0x008;
constexpr int kWakeNumber = 0x009;
constexpr int kPreDelay = 0x00A;
constexpr int kSettle = 0x00B;
constexpr int kTimeout = 0x00C;
constexpr int kOffsetCount = 0x00D;
constexpr int kOffsets = 0x010;

uint32_t pattern(long index)
{
    return uint32_t(index & 0xFFFFFF) ^ 0xA5A5A5u;
}

long unpattern(uint32_t word)
{
    return long((word ^ 0xA5A5A5u) & 0xFFFFFF);
}

// One sample of one branch as the branch unit used it
struct SampleRecord {
    Sample x;
    bool on = false, permit = false, start = false;
    int bank = 0;
    bool hold = false;  // swap_hold at the strobe
    uint64_t state[kStates] = {};
    bool last_on = false;
    int version = 0;    // index into the bank contents seen
    uint8_t commits = 0;
};

struct Strobe {
    long time;  // ps of the branch strobe
    long cycle;  // clk_bb cycle of the branch strobe
    long obs_index;  // observation samples presented before it
    std::array<SampleRecord, kBranches> branch;
};

struct Take {
    long sample;
    int branch;
    long time;
    long cycle;
};

struct Read {
    long time;
    int buffer, branch;
    std::vector<uint64_t> reference;
    std::vector<uint32_t> observation;
    std::vector<uint64_t> meta;
};

struct Tally {
    long checks = 0;
    long failed = 0;
    int printed = 0;
};

class Bench {
public:
    Bench(VerilatedContext* context, uint64_t seed) : top_(new Vcapture(context)), random_(seed)
    {
        for (int b = 0; b < kBranches; ++b) {
            BranchParams params = default_params(b);
            banks_[b].load(0, params);
            BranchParams other = default_params((b + 3) % kBranches);
            banks_[b].load(1, other);
            models_[b].set_params(banks_[b].to_params());
            store_version(b);
        }
        top_->rst_bb = 1;
        top_->rst_obs = 1;
        top_->rst_lms = 1;
        top_->armed = 1;
        top_->obs_locked = 1;
        top_->eval();
        run_bb(8);
        top_->rst_bb = 0;
        top_->rst_obs = 0;
        top_->rst_lms = 0;
        run_bb(8);
    }

    void step()
    {
        long next = std::min({next_bb_, next_obs_, next_lms_});
        now_ = next;
        if (next == next_bb_) {
            bb_high_ = !bb_high_;
            top_->clk_bb = bb_high_;
            next_bb_ += kBbPeriod / 2;
            top_->eval();
            if (bb_high_)
                bb_edge();
        } else if (next == next_obs_) {
            obs_high_ = !obs_high_;
            top_->clk_obs = obs_high_;
            next_obs_ += kObsPeriod / 2;
            top_->eval();
            if (obs_high_)
                obs_edge();
        } else {
            lms_high_ = !lms_high_;
            top_->clk_lms = lms_high_;
            next_lms_ += kLmsPeriod / 2;
            top_->eval();
            if (lms_high_)
                lms_edge();
        }
    }

    void run_bb(long cycles)
    {
        long target = bb_cycle_ + cycles;
        while (bb_cycle_ < target)
            step();
    }

    void run_samples(long samples)
    {
        long target = long(strobes_.size()) + samples;
        while (long(strobes_.size()) < target)
            step();
    }

    bool run_until(const std::function<bool()>& done, long limit_samples)
    {
        long limit = long(strobes_.size()) + limit_samples;
        while (!done()) {
            if (long(strobes_.size()) >= limit)
                return false;
            step();
        }
        return true;
    }

    // Register access in clk_bb, answered in the cycle after the strobe
    uint32_t access(bool write, int address, uint32_t data, int* response)
    {
        register_op_ = {write, address, data};
        register_state_ = 1;
        while (register_state_ != 3)
            step();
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
    uint32_t read_register(int address) { return access(false, address, 0, nullptr); }

    // Host side of the parameter banks
    void host_load(int branch, const BranchParams& params)
    {
        uint32_t words[ParamBanks::kWords];
        ParamBanks::params_to_words(params, words);
        for (int w = 0; w < ParamBanks::kWords; ++w)
            banks_[branch].write(Writer::Host, w, words[w]);
        if (banks_[branch].commit(Writer::Host))
            ++host_commits_[branch];
    }

    // Traffic controls
    void set_silent(uint8_t mask) { silent_ = mask; }
    void set_always_on(uint8_t mask) { always_on_ = mask; }
    void set_armed(bool armed) { top_->armed = armed; }
    void set_locked(bool locked) { top_->obs_locked = locked; }
    void set_obs_running(bool running) { obs_running_ = running; }
    void set_obs_reset(bool reset) { top_->rst_obs = reset; }
    void set_lms_reset(bool reset) { top_->rst_lms = reset; }
    void set_engine_hold(bool hold) { engine_hold_ = hold; }
    void set_strobe_gaps(bool gaps) { strobe_gaps_ = gaps; }

    const std::vector<Strobe>& strobes() const { return strobes_; }
    const std::vector<Take>& takes() const { return takes_; }
    const std::vector<Read>& reads() const { return reads_; }
    const std::vector<std::pair<long, int>>& selects() const { return selects_; }
    const std::vector<std::pair<long, int>>& fills() const { return fills_; }
    const std::vector<long>& obs_times() const { return obs_times_; }
    const std::vector<long>& fill_times() const { return fill_times_; }
    const BranchParams& version(int index) const { return versions_[size_t(index)].params; }
    const uint32_t* version_words(int index) const { return versions_[size_t(index)].words; }
    long stray_takes() const { return stray_takes_; }
    long ready_flicker() const { return ready_flicker_; }
    bool fit_ready() const { return top_->fit_ready; }
    uint8_t bank_ready_mask() const
    {
        uint8_t mask = 0;
        for (int b = 0; b < kBranches; ++b)
            mask |= uint8_t(banks_[b].state(banks_[b].active() ^ 1) == BankState::Ready) << b;
        return mask;
    }
    int active_bank(int branch) const { return banks_[branch].active(); }
    uint32_t active_word(int branch, int word) const { return banks_[branch].read(banks_[branch].active(), word); }
    long now() const { return now_; }
    long cycle() const { return bb_cycle_; }
    long access_cycle() const { return access_cycle_; }
    bool obs_reset() const { return top_->rst_obs; }
    bool locked() const { return top_->obs_locked; }
    long reads_done() const { return long(reads_.size()) + reads_dropped_; }
    long reads_dropped() const { return reads_dropped_; }
    bool reading() const { return reading_ || release_pending_; }

    // Called at every branch strobe with the on mask, armed and whether the
    // select acknowledge matches
    std::function<void(const Strobe&, uint8_t, bool, bool)> on_strobe;

private:
    struct Version {
        BranchParams params;
        uint32_t words[ParamBanks::kWords];
    };
    struct RegisterOp {
        bool write;
        int address;
        uint32_t data;
    };

    void store_version(int b)
    {
        Version version;
        version.params = banks_[b].to_params();
        for (int w = 0; w < ParamBanks::kWords; ++w)
            version.words[w] = banks_[b].read(banks_[b].active(), w);
        versions_.push_back(version);
        version_of_[b] = int(versions_.size()) - 1;
    }

    void bb_edge()
    {
        ++bb_cycle_;

        // Outputs of this cycle
        uint8_t hold = top_->swap_hold;
        uint8_t take = top_->snapshot_take;
        int snapshot_address = top_->snapshot_address;

        // Select acknowledge from the conv side, set before the strobe so that
        // the model sees the value the capture sees in this cycle
        if (top_->obs_select_toggle != select_toggle_) {
            select_toggle_ = top_->obs_select_toggle;
            selects_.push_back({long(strobes_.size()), top_->obs_select});
            select_due_ = bb_cycle_ + kSelectLatency;
        }
        if (select_due_ && bb_cycle_ >= select_due_) {
            top_->obs_select_seen = select_toggle_;
            select_due_ = 0;
        }

        // Branch units step the sample that the feed registered
        if (feed_pending_) {
            feed_pending_ = false;
            Strobe strobe;
            strobe.time = now_;
            strobe.cycle = bb_cycle_;
            strobe.obs_index = obs_count_;
            for (int b = 0; b < kBranches; ++b) {
                SampleRecord& record = strobe.branch[size_t(b)];
                record.x = feed_x_[b];
                record.on = (feed_on_ >> b) & 1;
                record.permit = record.on;
                record.start = feed_start_;
                record.hold = (hold >> b) & 1;
                banks_[b].hold_swap(record.hold);
                if (record.start && banks_[b].symbol_start()) {
                    models_[b].set_params(banks_[b].to_params());
                    store_version(b);
                }
                record.bank = banks_[b].active();
                record.version = version_of_[b];
                record.commits = uint8_t(host_commits_[b]);
                for (int k = 0; k < kStates; ++k)
                    record.state[k] = models_[b].state(k);
                record.last_on = models_[b].last_on();
                models_[b].step(record.x, record.on, record.permit);
            }
            strobes_.push_back(strobe);
            bank_due_ = bb_cycle_ + 2;
            deferred_ = {feed_on_, bool(top_->armed), top_->obs_select_seen == top_->obs_select_toggle};
            deferred_due_ = bb_cycle_ + 1;
        }

        // Snapshot of the sample strobed in the cycle before
        if (take) {
            int count = 0;
            for (int b = 0; b < kBranches; ++b)
                if ((take >> b) & 1) {
                    ++count;
                    snapshot_branch_[b] = strobes_.size() - 1;
                    snapshot_from_[b] = bb_cycle_ + kSnapshotValid;
                    takes_.push_back({long(strobes_.size()) - 1, b, now_, bb_cycle_});
                }
            if (count != 1 || last_strobe_cycle_ != bb_cycle_ - 1)
                ++stray_takes_;
        }
        uint8_t active = 0;
        for (int b = 0; b < kBranches; ++b)
            active |= uint8_t(banks_[b].active()) << b;
        top_->bank_active = bb_cycle_ >= bank_due_ ? active : uint8_t(random_.next());
        for (int b = 0; b < kBranches; ++b) {
            uint64_t value = random_.next() & ((uint64_t(1) << 40) - 1);
            if (bb_cycle_ >= snapshot_from_[b] && last_snapshot_address_ <= 10 && !strobes_.empty()) {
                const SampleRecord& record = strobes_[snapshot_branch_[b]].branch[size_t(b)];
                value = last_snapshot_address_ < 10 ? record.state[last_snapshot_address_] : record.last_on;
            }
            set_bits(top_->snapshot_data.data(), b * 40, 40, value);
        }
        last_snapshot_address_ = snapshot_address;

        // Parameter read port, granted on most cycles
        bool grant = top_->copy_request && (random_.next() % 4 != 0);
        copy_line_[2] = copy_line_[1];
        copy_line_[1] = copy_line_[0];
        copy_line_[0] = grant ? top_->copy_address : -1;
        top_->copy_grant = grant;
        for (int b = 0; b < kBranches; ++b) {
            uint32_t word = uint32_t(random_.next()) & 0x3FFFF;
            int address = copy_line_[kCopyLatency];
            if (address >= 64)
                word = banks_[b].read(banks_[b].active(), address - 64);
            set_bits(top_->param_read_data.data(), b * 18, 18, word);
        }

        if (top_->capture_toggle != fill_toggle_) {
            fill_toggle_ = top_->capture_toggle;
            fills_.push_back({long(strobes_.size()), top_->capture_last_branch});
            fill_times_.push_back(now_);
        }

        // Step the model schedule a cycle after the strobe with the inputs of
        // the strobe, once the capture's report of a fill at that strobe is in
        if (deferred_due_ == bb_cycle_) {
            deferred_due_ = 0;
            if (on_strobe)
                on_strobe(strobes_.back(), deferred_.on, deferred_.armed, deferred_.seen);
        }

        // Host commit counts
        for (int b = 0; b < kBranches; ++b)
            set_bits(top_->host_commit_count, b * 8, 8, uint64_t(host_commits_[b] & 0xFF));

        // Lookahead strobe every four cycles, a few cycles more now and then
        top_->la_strobe = 0;
        if (bb_cycle_ >= next_strobe_) {
            drive_sample();
            next_strobe_ = bb_cycle_ + 4 + (strobe_gaps_ && random_.next() % 8 == 0 ? random_.range(1, 5) : 0);
            feed_pending_ = true;
            last_strobe_cycle_ = bb_cycle_ + 1;
        } else {
            for (int b = 0; b < kBranches; ++b) {
                set_bits(top_->la_x_i.data(), b * 16, 16, random_.next());
                set_bits(top_->la_x_q.data(), b * 16, 16, random_.next());
            }
            top_->seq_on = uint8_t(random_.next());
            top_->seq_permit = uint8_t(random_.next());
            top_->la_start = random_.next() & 1;
        }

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
            access_cycle_ = bb_cycle_;
            register_state_ = 2;
        }
    }

    static void set_bits(uint32_t* words, int at, int width, uint64_t value)
    {
        for (int k = 0; k < width; ++k) {
            int bit = at + k;
            uint32_t mask = 1u << (bit % 32);
            if ((value >> k) & 1)
                words[bit / 32] |= mask;
            else
                words[bit / 32] &= ~mask;
        }
    }
    static void set_bits(uint64_t& word, int at, int width, uint64_t value)
    {
        uint64_t mask = (width == 64 ? ~uint64_t(0) : (uint64_t(1) << width) - 1) << at;
        word = (word & ~mask) | ((value << at) & mask);
    }

    // One lookahead sample: symbols of 32 to 64 samples, each branch woken
    // in about half of them
    void drive_sample()
    {
        if (symbol_left_ == 0) {
            symbol_left_ = random_.range(32, 64);
            mask_ = uint8_t(random_.next());
            top_->la_start = 1;
        } else {
            top_->la_start = 0;
        }
        --symbol_left_;
        uint8_t on = uint8_t((mask_ | always_on_) & ~silent_);
        top_->seq_on = on;
        top_->seq_permit = on;
        top_->la_strobe = 1;
        for (int b = 0; b < kBranches; ++b) {
            Sample x{int16_t(random_.range(-9000, 9000)), int16_t(random_.range(-9000, 9000))};
            set_bits(top_->la_x_i.data(), b * 16, 16, uint16_t(x.i));
            set_bits(top_->la_x_q.data(), b * 16, 16, uint16_t(x.q));
            feed_x_[b] = x;
        }
        feed_on_ = on;
        feed_start_ = top_->la_start;
    }

    void obs_edge()
    {
        top_->obs_valid = 0;
        if (!obs_running_ || top_->rst_obs)
            return;
        if (++obs_phase_ == 3) {
            obs_phase_ = 0;
            top_->obs_valid = 1;
            top_->obs_sample = pattern(obs_count_);
            obs_times_.push_back(now_);
            ++obs_count_;
        } else {
            top_->obs_sample = uint32_t(random_.next()) & 0xFFFFFF;
        }
    }

    // Engine side: read a waiting buffer word by word, then release it
    void lms_edge()
    {
        // A clk_lms reset drops the buffer being read
        if (top_->rst_lms) {
            if (reading_ || release_pending_)
                ++reads_dropped_;
            reading_ = false;
            release_pending_ = false;
            top_->fit_release = 0;
            settle_ = 9;
            return;
        }
        if (reading_) {
            if (!top_->fit_ready || top_->fit_branch != current_.branch)
                ++ready_flicker_;
            long at = read_cycle_ - 1;
            if (at >= 0 && at < kLength) {
                current_.reference.push_back(top_->fit_reference);
                current_.observation.push_back(top_->fit_observation);
            } else if (at >= kLength && at < kLength + Capture::kMetaWords) {
                current_.meta.push_back(top_->fit_meta);
            }
            ++read_cycle_;
            long next = read_cycle_;
            top_->fit_address = uint16_t(std::min<long>(next, kLength - 1));
            top_->fit_meta_address = uint8_t(next >= kLength ? std::min<long>(next - kLength, 127) : 0);
            if (at == kLength + Capture::kMetaWords - 1) {
                reading_ = false;
                release_pending_ = true;
            }
            return;
        }
        top_->fit_release = 0;
        if (release_pending_ && !engine_hold_) {
            top_->fit_release = 1;
            release_pending_ = false;
            current_.time = now_;
            reads_.push_back(current_);
            settle_ = 9;
            return;
        }
        if (settle_ > 0) {
            --settle_;
            return;
        }
        if (top_->fit_ready && !release_pending_) {
            reading_ = true;
            read_cycle_ = 0;
            current_ = Read();
            current_.buffer = top_->fit_buffer;
            current_.branch = top_->fit_branch;
            top_->fit_address = 0;
            top_->fit_meta_address = 0;
        }
    }

    std::unique_ptr<Vcapture> top_;
    Random random_;
    long now_ = 0;
    long next_bb_ = kBbPeriod / 2, next_obs_ = 2100, next_lms_ = 5300;
    bool bb_high_ = false, obs_high_ = false, lms_high_ = false;
    long bb_cycle_ = 0;

    ParamBanks banks_[kBranches];
    BranchModel models_[kBranches];
    std::vector<Version> versions_;
    int version_of_[kBranches] = {};
    int host_commits_[kBranches] = {};

    long next_strobe_ = 16;
    bool strobe_gaps_ = false;
    int symbol_left_ = 0;
    uint8_t mask_ = 0, silent_ = 0, always_on_ = 0;
    bool feed_pending_ = false;
    Sample feed_x_[kBranches];
    uint8_t feed_on_ = 0;
    bool feed_start_ = false;
    long last_strobe_cycle_ = -10;
    struct Deferred {
        uint8_t on;
        bool armed, seen;
    } deferred_{};
    long deferred_due_ = 0;
    long bank_due_ = 0;
    std::vector<Strobe> strobes_;

    size_t snapshot_branch_[kBranches] = {};
    long snapshot_from_[kBranches] = {};
    int last_snapshot_address_ = 15;
    std::vector<Take> takes_;
    long stray_takes_ = 0;
    int copy_line_[3] = {-1, -1, -1};

    bool select_toggle_ = false;
    long select_due_ = 0;
    std::vector<std::pair<long, int>> selects_;
    bool fill_toggle_ = false;
    std::vector<std::pair<long, int>> fills_;
    std::vector<long> fill_times_;

    bool obs_running_ = true;
    int obs_phase_ = 0;
    long obs_count_ = 0;
    std::vector<long> obs_times_;

    bool reading_ = false, release_pending_ = false, engine_hold_ = false;
    long read_cycle_ = 0;
    int settle_ = 0;
    Read current_;
    std::vector<Read> reads_;
    long ready_flicker_ = 0;
    long reads_dropped_ = 0;

    RegisterOp register_op_{};
    int register_state_ = 0;
    uint32_t register_data_ = 0;
    int register_response_ = 0;
    long access_cycle_ = -1;  // cycle of the last register strobe
};

}  // namespace

namespace {

struct Expect {
    long sample;  // trigger sample of the model
    CaptureSetup setup;
    bool near_wait_start;
};

// A host stop and the schedule step that it replaced
struct StopRecord {
    long write_cycle;
    long sample = -1;            // first strobe after the stop
    bool would_trigger = false;  // that step triggers without the stop
};

// One schedule run: the bench, the model schedule in step with it, and the checks
class Run {
public:
    Run(VerilatedContext* context, uint64_t seed, Tally& tally, const std::string& name)
        : bench_(context, seed), tally_(tally), name_(name), before_(tally)
    {
        bench_.on_strobe = [this](const Strobe& strobe, uint8_t on, bool armed, bool seen) {
            model_step(strobe, on, armed, seen);
        };
    }

    Bench& bench() { return bench_; }

    // Program the schedule through the registers and start it
    void start(const ScheduleConfig& config)
    {
        config_ = config;
        check_response("BRANCHES", bench_.write_register(kBranchMask, config.branches), 0);
        check_response("WAKE_NUMBER", bench_.write_register(kWakeNumber, uint32_t(config.wake_number)), 0);
        check_response("PRE_DELAY", bench_.write_register(kPreDelay, uint32_t(config.pre_delay)), 0);
        check_response("SETTLE", bench_.write_register(kSettle, uint32_t(config.settle)), 0);
        check_response("TIMEOUT", bench_.write_register(kTimeout, uint32_t(config.timeout)), 0);
        check_response("OFFSET_COUNT", bench_.write_register(kOffsetCount, uint32_t(config.offset_count)), 0);
        for (int k = 0; k < config.offset_count; ++k)
            check_response("OFFSET", bench_.write_register(kOffsets + k, uint32_t(config.offsets[k])), 0);
        starts_.push_back(bench_.takes().size());
        check_response("CONTROL start", bench_.write_register(kControl, 1), 0);
        command_cycle_ = bench_.access_cycle() + 1;
        model_.start(config);
    }

    void stop()
    {
        check_response("CONTROL stop", bench_.write_register(kControl, 2), 0);
        stops_.push_back({bench_.access_cycle()});
        command_cycle_ = bench_.access_cycle() + 1;
        unstopped_ = model_;
        stop_pending_ = true;
        model_.stop();
    }

    const std::vector<StopRecord>& stops() const { return stops_; }

    // Trigger sample of the model's entry while it counts the offset, else -1
    long trigger_due() const { return trigger_due_; }

    // Lets the engine side read every full buffer
    void drain()
    {
        bench_.set_engine_hold(false);
        bench_.run_until([&] { return !bench_.fit_ready() && !bench_.reading(); }, 8000);
        bench_.run_bb(400);
    }

    void check(bool good, const std::string& what, const std::string& detail)
    {
        ++tally_.checks;
        if (good)
            return;
        ++tally_.failed;
        if (tally_.printed++ < 60)
            std::printf("FAIL %s: %s%s%s\n", name_.c_str(), what.c_str(), detail.empty() ? "" : ", ", detail.c_str());
    }
    void compare(const std::string& what, int64_t seen, int64_t wanted)
    {
        check(seen == wanted, what, "expected " + std::to_string(wanted) + ", seen " + std::to_string(seen));
    }
    void check_response(const std::string& what, int seen, int wanted)
    {
        compare(what + " response", seen, wanted);
    }

    // Everything the run produced against the model
    void finish(const std::string& detail = "")
    {
        drain();

        // Selects in order and near the model's samples. The model takes the
        // buffer release, the port levels and a start without the few
        // samples that they need to cross into clk_bb.
        const auto& selects = bench_.selects();
        compare("select changes", long(selects.size()), long(model_selects_.size()));
        for (size_t k = 0; k < std::min(selects.size(), model_selects_.size()); ++k) {
            compare("select " + std::to_string(k), selects[k].second, model_selects_[k].second);
            long apart = std::labs(selects[k].first - model_selects_[k].first);
            check(apart <= 3, "select " + std::to_string(k) + " time",
                  "sample " + std::to_string(selects[k].first) + ", model " + std::to_string(model_selects_[k].first));
        }

        // Triggers on the model's samples
        const auto& takes = bench_.takes();
        size_t count = takes.size();
        compare("triggers", long(count), long(expects_.size()));
        int near_wait_start = 0;
        for (size_t k = 0; k < std::min(count, expects_.size()); ++k) {
            const Take& take = takes[k];
            const Expect& expect = expects_[k];
            compare("trigger " + std::to_string(k) + " branch", take.branch, expect.setup.branch);
            near_wait_start += expect.near_wait_start;
            compare("trigger " + std::to_string(k) + " sample", take.sample, expect.sample);
        }
        compare("stray or multiple snapshot takes", bench_.stray_takes(), 0);

        // Fills in order
        const auto& fills = bench_.fills();
        compare("fills", long(fills.size()), long(model_fills_.size()));
        for (size_t k = 0; k < std::min(fills.size(), model_fills_.size()); ++k)
            compare("fill " + std::to_string(k) + " branch", fills[k].second, model_fills_[k]);

        // Every buffer the engine read
        for (const Read& read : bench_.reads())
            check_buffer(read);
        compare("buffers read", long(bench_.reads().size()), long(fills.size()) - bench_.reads_dropped());
        compare("fit_ready or fit_branch changed while the engine read", bench_.ready_flicker(), 0);

        check_swap_hold();

        // Counters and the last cancel
        uint32_t counts = bench_.read_register(kCountsStarted);
        uint32_t cancels = bench_.read_register(kCountsCancelled);
        compare("started", counts & 0xFFFF, model_.started());
        compare("filled", counts >> 16, model_.filled());
        compare("cancelled", cancels & 0xFFFF, model_.cancelled());
        compare("skipped", cancels >> 16, model_.skipped());
        uint32_t status = bench_.read_register(kStatus);
        compare("last cancel reason", (status >> 24) & 7, int(model_.last_reason()));
        if (model_.last_reason() != CancelReason::None)
            compare("last cancel branch", (status >> 20) & 7, model_.last_cancel_branch());

        long failed = tally_.failed - before_.failed;
        char text[200];
        std::snprintf(text, sizeof text, "%zu triggers (%d near a wait start), %zu fills, %zu buffers, %zu samples%s%s",
                      count, near_wait_start, fills.size(), bench_.reads().size(), bench_.strobes().size(),
                      observation_offset_known_ ? (", window offset " + std::to_string(observation_offset_)).c_str() : "",
                      detail.c_str());
        std::printf("test %s: %s (%ld checks, %ld failed) %s\n", name_.c_str(), failed ? "FAIL" : "ok",
                    tally_.checks - before_.checks, failed, text);
        std::fflush(stdout);
        passed_ = failed == 0;
    }

    bool passed() const { return passed_; }

    // The last cancel reason and branch in the status word, now
    void check_last_reason(const std::string& when)
    {
        bench_.run_bb(40);
        uint32_t status = bench_.read_register(kStatus);
        compare("last cancel reason " + when, (status >> 24) & 7, int(model_.last_reason()));
        compare("last cancel branch " + when, (status >> 20) & 7, model_.last_cancel_branch());
    }

    // A window that failed ends at once
    void end_window() { window_end_ = long(bench_.obs_times().size()); }

    // Input of the model that the bench sets
    bool observation_failed = false;

private:
    void model_step(const Strobe& strobe, uint8_t on, bool armed, bool seen)
    {
        long sample = long(bench_.strobes().size()) - 1;
        CaptureSchedule::Inputs in;
        in.on = on;
        in.armed = armed;
        in.locked = bench_.locked();
        in.select_seen = seen;
        long waiting = long(bench_.fills().size()) - bench_.reads_done();
        in.buffer_free = waiting + (model_.state() == CaptureSchedule::State::Fill ? 1 : 0) < 2;
        in.ports_up = !bench_.obs_reset();
        in.observation_ready = !bench_.obs_reset() && long(bench_.obs_times().size()) >= window_end_;
        in.observation_done = bench_.fills().size() > model_fills_.size() || observation_failed;
        in.observation_failed = observation_failed;

        // Step a copy without the stop as well, to see what the stop replaced
        if (stop_pending_) {
            stop_pending_ = false;
            stops_.back().sample = sample;
            stops_.back().would_trigger = unstopped_.step(in).trigger;
        }

        // A start or stop acts in the cycle after its write, and in a strobe
        // cycle it replaces the step of that strobe
        in.command = strobe.cycle == command_cycle_;

        bool counting = model_.state() == CaptureSchedule::State::Offset;
        CaptureSchedule::Outputs out = model_.step(in);
        if (model_.state() != CaptureSchedule::State::Offset)
            trigger_due_ = -1;
        else if (!counting)
            trigger_due_ = sample + out.setup.offset;

        if (out.select_change)
            model_selects_.push_back({sample, out.select});
        if (out.wait_started)
            wait_start_ = sample;
        if (out.trigger) {
            // Note a wake within 3 samples of the wait start, where a settle
            // one sample longer or shorter would pick another wake
            bool near = false;
            const auto& strobes = bench_.strobes();
            int b = out.setup.branch;
            for (long n = std::max(1L, wait_start_ - 3); n <= wait_start_ + 3 && n < long(strobes.size()); ++n)
                near = near ||
                       (strobes[size_t(n)].branch[size_t(b)].on && !strobes[size_t(n - 1)].branch[size_t(b)].on);
            expects_.push_back({sample, out.setup, near});
            window_end_ = strobe.obs_index + config_.pre_delay + kLength + 2;
        }
        if (out.filled)
            model_fills_.push_back(model_.last_filled_branch());
    }

    void check_buffer(const Read& read)
    {
        std::string tag = "buffer of branch " + std::to_string(read.branch);
        if (read.meta.size() != size_t(Capture::kMetaWords) || read.reference.size() != size_t(kLength)) {
            check(false, tag, "incomplete read");
            return;
        }
        // The sequence number counts from each start
        int sequence = int(read.meta[79] & 0xFFFF);
        size_t index = bench_.takes().size();
        for (size_t base : starts_)
            if (base + size_t(sequence) < bench_.takes().size() && bench_.takes()[base + size_t(sequence)].time < read.time)
                index = base + size_t(sequence);
        if (index >= bench_.takes().size()) {
            check(false, tag, "sequence number " + std::to_string(sequence) + " has no trigger");
            return;
        }
        const Take& take = bench_.takes()[index];
        const auto& strobes = bench_.strobes();
        int b = take.branch;
        long n0 = take.sample;
        tag += " sequence " + std::to_string(sequence);
        compare(tag + " fit_branch", read.branch, b);
        if (n0 + kLength + config_.pre_delay + 8 > long(strobes.size())) {
            check(false, tag, "read before its samples were sent");
            return;
        }

        // Reference words
        int wrong = 0;
        for (int i = 0; i < kLength; ++i) {
            const SampleRecord& record = strobes[size_t(n0 + i)].branch[size_t(b)];
            ReferenceWord word;
            word.x = record.x;
            word.on = record.on;
            word.woken = record.permit;
            word.start = record.start;
            word.bank = uint8_t(record.bank);
            uint64_t wanted = reference_word(word);
            if (read.reference[size_t(i)] != wanted && wrong++ < 3)
                check(false, tag + " reference word " + std::to_string(i),
                      "expected 0x" + hex(wanted) + ", seen 0x" + hex(read.reference[size_t(i)]));
        }
        compare(tag + " reference words wrong", wrong, 0);

        // Observation words: 4,096 in a row, starting near the pre-delay
        long first = unpattern(read.observation[0]);
        int gaps = 0;
        for (int i = 0; i < kLength; ++i)
            gaps += read.observation[size_t(i)] != pattern(first + i);
        compare(tag + " observation words out of order", gaps, 0);
        long ideal = strobes[size_t(n0)].obs_index + config_.pre_delay;
        long offset = first - ideal;
        check(offset >= -1 && offset <= 2, tag + " window offset",
              std::to_string(offset) + " samples from the pre-delay, outside -1 to 2");
        if (!observation_offset_known_) {
            observation_offset_known_ = true;
            observation_offset_ = offset;
        } else {
            check(std::labs(offset - observation_offset_) <= 1, tag + " window offset",
                  std::to_string(offset) + " samples, first capture " + std::to_string(observation_offset_));
        }

        // Meta words, as the model's capture holds them
        const SampleRecord& record = strobes[size_t(n0)].branch[size_t(b)];
        Capture expected;
        expected.branch = b;
        const uint32_t* words = bench_.version_words(record.version);
        for (int w = 0; w < ParamBanks::kWords; ++w)
            expected.words[w] = words[w] & ParamBanks::kWordMask;
        for (int k = 0; k < kStates; ++k)
            expected.state[k] = record.state[k];
        expected.last_on = record.last_on;
        expected.commits = record.commits;
        expected.wake_number = config_.wake_number;
        if (index < expects_.size()) {
            expected.offset = expects_[index].setup.offset;
            expected.sequence = expects_[index].setup.sequence;
        }
        int meta_wrong = 0;
        for (int w = 0; w < int(read.meta.size()); ++w) {
            uint64_t wanted = meta_word(expected, w);
            if (read.meta[size_t(w)] != wanted && meta_wrong++ < 4)
                check(false, tag + " meta word " + std::to_string(w),
                      "expected 0x" + hex(wanted) + ", seen 0x" + hex(read.meta[size_t(w)]));
        }
        compare(tag + " meta words wrong", meta_wrong, 0);

        // The fill is reported after the last observation sample has been sent
        long last_obs = first + kLength - 1;
        const auto& fills = bench_.fills();
        for (size_t k = 0; k < fills.size(); ++k)
            if (fills[k].first > n0) {
                bool after = last_obs < long(bench_.obs_times().size()) &&
                             bench_.fill_times()[k] > bench_.obs_times()[size_t(last_obs)];
                check(after, tag + " fill", "reported before its last observation sample");
                held_.push_back({b, n0 + 1, fills[k].first, last_obs});
                break;
            }
    }

    // Swaps held from the sample after the first reference sample to the
    // last observation sample, and let go at the first symbol start after
    // the fill is reported
    void check_swap_hold()
    {
        const auto& strobes = bench_.strobes();
        int missing = 0, late = 0;
        for (const Held& held : held_) {
            long last_obs_sample = held.fill;
            for (long n = held.first; n <= held.fill && n < long(strobes.size()); ++n)
                if (strobes[size_t(n)].obs_index > held.last_obs) {
                    last_obs_sample = n;
                    break;
                }
            for (long n = held.first; n <= last_obs_sample; ++n) {
                const SampleRecord& record = strobes[size_t(n)].branch[size_t(held.branch)];
                if (record.start && !record.hold && missing++ < 3)
                    check(false, "swap hold", "low at the symbol start of sample " + std::to_string(n) +
                                                  " of branch " + std::to_string(held.branch));
            }
            for (long n = held.fill + 1; n < long(strobes.size()); ++n) {
                const SampleRecord& record = strobes[size_t(n)].branch[size_t(held.branch)];
                if (!record.start)
                    continue;
                bool next_capture = false;
                for (const Held& other : held_)
                    next_capture = next_capture || (other.branch == held.branch && other.first <= n && other.fill >= n);
                if (record.hold && !next_capture && late++ < 3)
                    check(false, "swap hold", "still high at the first symbol start after the fill, sample " +
                                                  std::to_string(n) + " of branch " + std::to_string(held.branch));
                break;
            }
        }
        compare("swap holds missing", missing, 0);
        compare("swap holds kept after the fill", late, 0);
    }

    static std::string hex(uint64_t value)
    {
        char text[24];
        std::snprintf(text, sizeof text, "%llx", static_cast<unsigned long long>(value));
        return text;
    }

    struct Held {
        int branch;
        long first, fill, last_obs;
    };

    Bench bench_;
    Tally& tally_;
    std::string name_;
    Tally before_;
    ScheduleConfig config_;
    CaptureSchedule model_;
    std::vector<size_t> starts_;
    long wait_start_ = -100;
    long window_end_ = 0;  // observation samples sent when the last window ends
    std::vector<std::pair<long, int>> model_selects_;
    std::vector<Expect> expects_;
    std::vector<int> model_fills_;
    bool observation_offset_known_ = false;
    long observation_offset_ = 0;
    std::vector<Held> held_;
    std::vector<StopRecord> stops_;
    CaptureSchedule unstopped_;
    bool stop_pending_ = false;
    long command_cycle_ = -1;
    long trigger_due_ = -1;
    bool passed_ = false;
};

ScheduleConfig round_config()
{
    ScheduleConfig config;
    config.branches = 0xA5;
    config.wake_number = 2;
    config.pre_delay = 8;
    config.settle = 128;
    config.timeout = 256;
    config.offset_count = 3;
    config.offsets[0] = 0;
    config.offsets[1] = 37;
    config.offsets[2] = 1000;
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
    auto wanted = [&](const char* name) {
        return only.empty() || ("," + only + ",").find("," + std::string(name) + ",") != std::string::npos;
    };

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    std::printf("capture: scope %s, seed %llu\n", scope.c_str(), static_cast<unsigned long long>(seed));
    std::fflush(stdout);
    Tally tally;
    int passed = 0, failed = 0;
    auto tally_case = [&](const Run& run) { ++(run.passed() ? passed : failed); };

    // Reset values and refused writes of the slice
    if (wanted("registers")) {
        Run run(context.get(), seed, tally, "registers");
        Bench& bench = run.bench();
        run.compare("ID", bench.read_register(0x000), 0x63610001);
        const int addresses[] = {kBranchMask, kWakeNumber, kPreDelay, kSettle, kTimeout, kOffsetCount, kOffsets};
        const uint32_t values[] = {0xFF, 1, 8, 128, 256, 1, 0};
        for (int k = 0; k < 7; ++k)
            run.compare("reset value of register " + std::to_string(addresses[k]), bench.read_register(addresses[k]),
                        values[k]);
        run.compare("status after reset", bench.read_register(kStatus) & 1, 0);
        run.check_response("ID write", bench.write_register(0x000, 1), 1);
        run.check_response("missing word", bench.write_register(0x005, 1), 2);
        run.check_response("BRANCHES zero", bench.write_register(kBranchMask, 0), 1);
        run.check_response("WAKE_NUMBER zero", bench.write_register(kWakeNumber, 0), 1);
        run.check_response("OFFSET_COUNT nine", bench.write_register(kOffsetCount, 9), 1);
        run.check_response("start and stop together", bench.write_register(kControl, 3), 1);
        run.start(ScheduleConfig());
        run.check_response("start while running", bench.write_register(kControl, 1), 1);
        run.check_response("SETTLE while running", bench.write_register(kSettle, 5), 1);
        run.stop();
        bench.run_bb(20);
        run.compare("running after stop", bench.read_register(kStatus) & 1, 0);
        run.finish();
        tally_case(run);
    }

    // Captures in turn on four branches with three offsets, strobes with gaps
    if (wanted("round")) {
        Run run(context.get(), seed, tally, "round");
        run.bench().set_strobe_gaps(true);
        for (int b : {0, 5}) {
            BranchParams params = default_params(b);
            params.wi[0] = 61000 + 1000 * b;
            params.a[1] = 70000;
            run.bench().host_load(b, params);
        }
        run.start(round_config());
        run.bench().run_samples(full ? 120000 : 40000);
        run.stop();
        run.finish();
        tally_case(run);
    }

    // A new bank committed while a capture fills, and one while a full
    // buffer waits for the engine (design review, case 14)
    if (wanted("swap_hold")) {
        Run run(context.get(), seed + 1, tally, "swap_hold");
        ScheduleConfig config = round_config();
        config.branches = 0x04;
        config.wake_number = 1;
        config.offset_count = 1;
        config.offsets[0] = 300;
        run.start(config);
        Bench& bench = run.bench();
        bench.set_engine_hold(true);
        bench.run_until([&] { return bench.takes().size() >= 1; }, 20000);
        int capture_bank = bench.active_bank(2);
        bench.run_samples(1000);
        BranchParams changed = default_params(2);
        changed.a[3] = 54321;
        changed.wi[0] = 70000;
        bench.host_load(2, changed);
        bench.run_until([&] { return bench.fills().size() >= 1; }, 20000);
        bench.run_samples(200);
        run.check(bench.active_bank(2) != capture_bank, "bank swapped in while the full buffer waits", "no swap");
        BranchParams again = default_params(2);
        again.a[5] = 12345;
        bench.run_until([&] { return !((bench.bank_ready_mask() >> 2) & 1); }, 2000);
        bench.host_load(2, again);
        bench.run_samples(400);
        run.stop();
        run.drain();
        run.check(!bench.reads().empty(), "waiting buffer", "never read");
        if (!bench.reads().empty()) {
            const Read& read = bench.reads().front();
            int same = 0;
            for (int w = 0; w < ParamBanks::kWords; ++w)
                same += read.meta[size_t(w)] == bench.active_word(2, w);
            run.check(same < ParamBanks::kWords, "parameter copy", "equals the bank swapped in later");
        }
        run.finish();
        tally_case(run);
    }

    // Both buffers full while the engine holds them, then released
    if (wanted("buffers_full")) {
        Run run(context.get(), seed + 7, tally, "buffers_full");
        ScheduleConfig config = round_config();
        config.branches = 0x30;
        config.wake_number = 1;
        run.start(config);
        Bench& bench = run.bench();
        bench.set_engine_hold(true);
        bench.run_until([&] { return bench.fills().size() >= 2; }, 30000);
        bench.run_samples(6000);
        run.compare("triggers while both buffers are full", long(bench.takes().size()), 2);
        bench.set_engine_hold(false);
        bench.run_until([&] { return bench.takes().size() >= 3; }, 20000);
        bench.run_samples(5000);
        run.stop();
        run.finish();
        tally_case(run);
    }

    // The observation side held in reset, so its port is down, then let go
    if (wanted("port_down")) {
        Run run(context.get(), seed + 8, tally, "port_down");
        ScheduleConfig config = round_config();
        config.branches = 0x40;
        config.wake_number = 1;
        Bench& bench = run.bench();
        bench.set_obs_reset(true);
        run.start(config);
        bench.run_samples(3000);
        run.compare("triggers while the observation port is down", long(bench.takes().size()), 0);
        bench.set_obs_reset(false);
        bench.run_until([&] { return bench.fills().size() >= 1; }, 20000);
        bench.run_samples(100);
        run.stop();
        run.finish();
        tally_case(run);
    }

    // A clk_obs reset in the window abandons the capture, and a clk_lms
    // reset drops the buffer that the engine reads
    if (wanted("resets")) {
        Run run(context.get(), seed + 9, tally, "obs_reset_in_window");
        ScheduleConfig config = round_config();
        config.branches = 0x06;
        config.wake_number = 1;
        run.start(config);
        Bench& bench = run.bench();
        bench.run_until([&] { return bench.takes().size() >= 1; }, 20000);
        bench.run_samples(1500);
        bench.set_obs_reset(true);
        run.observation_failed = true;
        run.end_window();
        bench.run_samples(20);
        bench.set_obs_reset(false);
        run.observation_failed = false;
        bench.run_until([&] { return bench.fills().size() >= 1; }, 20000);
        bench.run_samples(100);
        run.stop();
        run.finish();
        tally_case(run);

        Run engine(context.get(), seed + 10, tally, "lms_reset_in_read");
        engine.start(config);
        Bench& second = engine.bench();
        second.run_until([&] { return second.fills().size() >= 1 && second.reading(); }, 20000);
        second.run_bb(2000);
        second.set_lms_reset(true);
        second.run_bb(40);
        second.set_lms_reset(false);
        second.run_until([&] { return second.fills().size() >= 2; }, 20000);
        second.run_samples(100);
        engine.stop();
        engine.compare("buffers dropped by the clk_lms reset", second.reads_dropped(), 1);
        engine.finish();
        tally_case(engine);
    }

    // A branch that never wakes times out, the others go on
    if (wanted("timeout")) {
        Run run(context.get(), seed + 2, tally, "timeout");
        ScheduleConfig config = round_config();
        config.branches = 0x12;
        config.timeout = 2;
        config.wake_number = 1;
        run.bench().set_silent(0x02);
        run.start(config);
        run.bench().run_samples(16000);
        run.stop();
        run.finish();
        tally_case(run);
    }

    // A stop during a fill and a trip during the next, each followed by a
    // start once the window has ended
    if (wanted("cancel")) {
        Run run(context.get(), seed + 3, tally, "cancel_stop_trip");
        ScheduleConfig config = round_config();
        config.branches = 0x81;
        config.wake_number = 1;
        run.start(config);
        Bench& bench = run.bench();
        bench.run_until([&] { return bench.takes().size() >= 1; }, 20000);
        bench.run_samples(2000);
        run.stop();
        run.check_last_reason("after the stop");
        bench.run_samples(3000);
        run.start(config);
        bench.run_until([&] { return bench.takes().size() >= 2; }, 20000);
        bench.run_samples(1500);
        bench.set_armed(false);
        bench.run_samples(100);
        run.check_last_reason("after the trip");
        bench.run_samples(3900);
        bench.set_armed(true);
        bench.run_samples(9000);
        run.stop();
        run.finish();
        tally_case(run);
    }

    // A start right after a stop, while the stopped window still runs
    if (wanted("restart")) {
        Run run(context.get(), seed + 6, tally, "restart_in_window");
        ScheduleConfig config = round_config();
        config.branches = 0x81;
        config.wake_number = 1;
        run.start(config);
        Bench& bench = run.bench();
        bench.run_until([&] { return bench.takes().size() >= 1; }, 20000);
        bench.run_samples(1000);
        run.stop();
        bench.run_samples(100);
        run.start(config);
        bench.run_samples(9000);
        run.stop();
        run.finish();
        tally_case(run);
    }

    // Stops swept across the strobe in which a capture would trigger, each
    // followed by a start and two rounds of fills
    if (wanted("stop_at_trigger")) {
        Run run(context.get(), seed + 11, tally, "stop_at_trigger");
        ScheduleConfig config = round_config();
        config.branches = 0x21;
        config.wake_number = 1;
        config.offset_count = 1;
        config.offsets[0] = 40;
        const int enabled[] = {0, 5};
        Bench& bench = run.bench();
        run.start(config);

        // Shift 0 puts the stop in the trigger strobe cycle. It comes twice,
        // because a buffer left behind by the first one hides behind the other.
        const int shifts[] = {-3, -2, -1, 0, 1, 2, 3, 0};
        int landed = 0;
        for (int shift : shifts) {
            std::string tag = "shift " + std::to_string(shift);

            // Find the wake that starts the offset count. The step in the status
            // word turns to offset (4) within the sample of that wake.
            long wake = -1;
            long limit = bench.cycle() + 4 * 20000;
            while (wake < 0 && bench.cycle() < limit) {
                if (((bench.read_register(kStatus) >> 1) & 7) != 4)
                    continue;
                wake = long(bench.strobes().size()) - 1;
                while (bench.strobes()[size_t(wake)].cycle >= bench.access_cycle())
                    --wake;
            }
            run.check(wake >= 0, tag, "the schedule never reached its offset count");
            if (wake < 0)
                break;

            // Strobes come every four cycles, so the trigger strobe is known
            long sample = wake + config.offsets[0];
            long strobe_cycle = bench.strobes()[size_t(wake)].cycle + 4 * config.offsets[0];
            run.compare(tag + " trigger sample from the status word", sample, run.trigger_due());

            // Write the stop so that it acts shift cycles after that strobe,
            // because it acts in the cycle after its write
            long write_cycle = strobe_cycle + shift - 1;
            run.check(write_cycle - 1 > bench.cycle(), tag, "trigger too close to place the stop");
            bench.run_bb(std::max(0L, write_cycle - 1 - bench.cycle()));
            run.stop();
            run.compare(tag + " stop write cycle", bench.access_cycle(), write_cycle);

            // Let the stopped window end and the engine read every full buffer
            bench.run_until([&] { return long(bench.strobes().size()) > sample + config.pre_delay + kLength + 16; },
                            6000);
            run.drain();
            const StopRecord& stop = run.stops().back();
            bool strobe_seen = stop.sample >= 0 && stop.sample < long(bench.strobes().size());
            run.check(strobe_seen, tag, "no strobe after the stop");
            if (!strobe_seen)
                break;
            long acted = stop.write_cycle + 1;
            long trigger_cycle = bench.strobes()[size_t(sample)].cycle;
            bool in_strobe = acted == trigger_cycle;
            landed += in_strobe;
            run.check(in_strobe == (shift == 0), tag + " stop in the trigger strobe cycle",
                      "stop acted in cycle " + std::to_string(acted) + ", trigger strobe in cycle " +
                          std::to_string(trigger_cycle));
            run.check(stop.sample == sample + (shift > 0) && stop.would_trigger == (shift <= 0),
                      tag + " model step replaced by the stop",
                      "sample " + std::to_string(stop.sample) + (stop.would_trigger ? " (a trigger)" : "") +
                          ", trigger sample " + std::to_string(sample));
            run.compare(tag + " trigger strobe cycle", trigger_cycle, strobe_cycle);
            for (const Take& take : bench.takes())
                if (take.sample == sample)
                    run.compare(tag + " snapshot take cycle", take.cycle, strobe_cycle + 1);

            // Check that the stopped schedule left no buffer behind
            uint32_t status = bench.read_register(kStatus);
            run.compare(tag + " running after the stop", status & 1, 0);
            run.compare(tag + " buffer 0 state", (status >> 12) & 3, 0);
            run.compare(tag + " buffer 1 state", (status >> 14) & 3, 0);
            run.check_last_reason("after the stop at " + tag);

            // Start again and wait for two rounds of fills
            size_t from = bench.fills().size();
            run.start(config);
            bool refilled = bench.run_until([&] { return bench.fills().size() >= from + 4; }, 30000);
            run.check(refilled, tag, "the restarted schedule filled " + std::to_string(bench.fills().size() - from) +
                                         " of 4 captures in 30000 samples");
            for (int b : enabled) {
                long count = 0;
                for (size_t k = from; k < bench.fills().size(); ++k)
                    count += bench.fills()[k].second == b;
                run.compare(tag + " fills of branch " + std::to_string(b) + " after the start", count, 2);
            }
            std::printf("stop_at_trigger: %s, trigger sample %ld, stop %s, %zu fills after the start\n", tag.c_str(),
                        sample, in_strobe ? "in the trigger strobe cycle" : "outside it", bench.fills().size() - from);
            std::fflush(stdout);
        }
        run.compare("stops in the trigger strobe cycle", landed, 2);
        bench.run_samples(100);
        run.stop();
        run.finish();
        tally_case(run);
    }

    // Observation lock lost in the window, then the link stops sending
    if (wanted("observation")) {
        Run run(context.get(), seed + 4, tally, "observation_lost");
        ScheduleConfig config = round_config();
        config.branches = 0x08;
        config.wake_number = 1;
        run.start(config);
        Bench& bench = run.bench();
        bench.run_until([&] { return bench.takes().size() >= 1; }, 20000);
        bench.run_samples(1000);
        bench.set_locked(false);
        run.observation_failed = true;
        run.end_window();
        bench.run_samples(20);
        run.observation_failed = false;
        bench.set_locked(true);
        bench.run_samples(6000);
        run.stop();
        run.finish();
        tally_case(run);

        Run stall(context.get(), seed + 5, tally, "fill_timeout");
        stall.start(config);
        Bench& quiet = stall.bench();
        quiet.run_until([&] { return quiet.takes().size() >= 1; }, 20000);
        quiet.run_samples(100);
        quiet.set_obs_running(false);
        quiet.run_samples(8150);
        stall.stop();
        quiet.set_obs_running(true);
        quiet.run_samples(200);
        stall.finish();
        tally_case(stall);
    }

    std::printf("%ld checks, %ld failed\n", tally.checks, tally.failed);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
