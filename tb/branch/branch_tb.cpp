// Branch unit testbench
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <type_traits>
#include <vector>

#include <verilated.h>
#include <verilated_cov.h>

#include "Vbranch_unit.h"
#include "Vbranch_unit___024root.h"

#include "txc/banks.hpp"
#include "txc/branch.hpp"
#include "txc/io.hpp"
#include "txc/traffic.hpp"

using txc::BankState;
using txc::BranchModel;
using txc::BranchParams;
using txc::ParamBanks;
using txc::Random;
using txc::Sample;
using txc::Writer;

namespace {

constexpr int kLatency = int(Vbranch_unit___024root::branch_unit__DOT__LATENCY);
constexpr int kStates = txc::kStates;
constexpr int kWeights = txc::kWeights;
constexpr int kThermalPoles = txc::kThermalPoles;

static_assert(std::remove_reference_t<decltype(Vbranch_unit::basis)>::Words == (17 * kStates + 31) / 32,
              "basis port width differs from 17 bits for each state of the model");

// Model and corrector allowance
constexpr int kLatencyAllowance = 28;

// The basis of a sample appears this many cycles after its strobe and stays
// until the next sample's basis replaces it. The RTL chose the delay, so a
// change there must be made here too.
constexpr int kBasisDelay = 9;

// A snapshot can be read from this many cycles after its take, with the
// address given one cycle before the data, until the next take.
constexpr int kSnapshotDelay = 9;
constexpr int kSnapshotWords = 11;

constexpr int kWeightMax = (1 << 17) - 1;
constexpr int kWeightMin = -(1 << 17);
constexpr int kFieldMax = (1 << 17) - 1;

const double kSpecTimeConstants[kThermalPoles] = {1e-6, 4.69e-6, 22.0e-6, 103e-6, 484e-6, 2.27e-3, 10.7e-3, 50.0e-3};

// Inputs of one clk_bb cycle
struct Drive {
    bool strobe = false;
    Sample x;
    bool on = false;
    bool permit = false;
    bool symbol_start = false;
    bool write = false;
    int address = 0;
    uint32_t data = 0;
    bool commit = false;
    int read_address = -1;
    bool reset = false;
    bool take = false;
    int snapshot_address = -1;
};

// Outputs seen after a rising edge
struct Seen {
    bool out_strobe;
    Sample y;
    bool saturated;
    bool refused;
    uint32_t read_data;
    bool active;
    bool ready;
    uint32_t basis[kStates];
    uint64_t snapshot;
};

// States and on[n-1] of a sample before its update
struct SnapshotExpect {
    uint64_t state[kStates];
    bool on_before;
};

struct OutputExpect {
    long due;
    long sample;
    Sample x;
    bool on, permit;
    BranchModel::Out out;
};

struct BasisExpect {
    long from;
    long sample;
    uint32_t basis[kStates];
};

struct PortExpect {
    bool active = false;
    bool ready = false;
    bool refused_checked = false;
    bool refused = false;
    bool read_checked = false;
    int read_address = 0;
    uint32_t read_data = 0;
};

struct Tally {
    long passed = 0;
    long failed = 0;
};

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%05x", value);
    return text;
}

std::string sample_text(Sample s)
{
    return "(" + std::to_string(s.i) + ", " + std::to_string(s.q) + ")";
}

class Bench {
public:
    Bench(VerilatedContext* context, uint64_t seed) : dut_(context), noise_(seed ^ 0x5bd1e995u)
    {
        dut_.clk_bb = 0;
        dut_.rst_bb = 0;
        dut_.eval();

        // Start the model in its reset state, as every register of the unit starts
        apply_reset();
    }

    void begin_test(const std::string& name)
    {
        test_ = name;
        received_.clear();
        test_tally_ = Tally();
        kinds_.clear();
        test_samples_ = 0;
        shown_ = 0;
    }

    Tally test_tally() const { return test_tally_; }
    Tally total() const { return total_; }
    long test_samples() const { return test_samples_; }
    long now() const { return now_; }
    long last_strobe() const { return last_strobe_; }
    const Seen& seen() const { return seen_; }

    std::string failed_kinds() const
    {
        std::string text;
        for (const auto& [kind, count] : kinds_)
            text += (text.empty() ? "" : ", ") + kind + " " + std::to_string(count);
        return text;
    }

    // Output samples seen on out_strobe, for the directed tests
    struct Received {
        long cycle;
        Sample y;
        bool saturated;
    };
    std::deque<Received>& received() { return received_; }

    void set_swap_hold(bool hold) { hold_ = hold; }

    // Count one check, and describe the first failures of each test
    void check(bool ok, const char* kind, const std::function<std::string()>& detail)
    {
        if (ok) {
            ++test_tally_.passed;
            ++total_.passed;
            return;
        }
        ++test_tally_.failed;
        ++total_.failed;
        ++kinds_[kind];
        if (shown_ < kShownPerTest && total_shown_ < kShownTotal) {
            ++shown_;
            ++total_shown_;
            std::printf("  FAIL %s, cycle %ld, %s: %s\n", test_.c_str(), now_, kind, detail().c_str());
        } else if (shown_ == kShownPerTest) {
            ++shown_;
            std::printf("  further failures of %s are counted but not shown\n", test_.c_str());
        }
    }

    void rule(bool ok, const std::string& text)
    {
        check(ok, "rule", [&] { return text; });
    }

    void cycle(Drive drive)
    {
        // Fill what the unit must ignore with noise
        if (!drive.strobe) {
            drive.x = Sample{int16_t(noise_.next()), int16_t(noise_.next())};
            uint64_t bits = noise_.next();
            drive.on = bits & 1;
            drive.permit = bits & 2;
            drive.symbol_start = bits & 4;
        }
        if (!drive.write) {
            drive.address = int(noise_.next() & 63);
            drive.data = uint32_t(noise_.next() & ParamBanks::kWordMask);
        }
        if (drive.read_address < 0)
            drive.read_address = int(noise_.next() & 127);

        // Release the reset at the start of the cycle
        if (!drive.reset && in_reset_) {
            dut_.rst_bb = 0;
            in_reset_ = false;
        }

        dut_.strobe = drive.strobe;
        dut_.x_i = uint16_t(drive.x.i);
        dut_.x_q = uint16_t(drive.x.q);
        dut_.on = drive.on;
        dut_.permit = drive.permit;
        dut_.symbol_start = drive.symbol_start;
        dut_.param_write = drive.write;
        dut_.param_address = uint32_t(drive.address & 63);
        dut_.param_data = drive.data & ParamBanks::kWordMask;
        dut_.param_commit = drive.commit;
        dut_.param_read_address = uint32_t(drive.read_address & 127);
        dut_.swap_hold = hold_;

        // Take a snapshot in the cycle after an accepted strobe
        bool take = strobe_last_ && !drive.reset && (drive.take || (noise_.next() & 7) == 0);
        int snapshot_address = drive.snapshot_address;
        if (snapshot_address < 0)
            snapshot_address = int(noise_.next() % kSnapshotWords);
        dut_.snapshot_take = take;
        dut_.snapshot_address = uint32_t(snapshot_address);
        strobe_last_ = false;
        dut_.eval();

        // Assert the reset between edges, as an asynchronous one
        if (drive.reset && !in_reset_) {
            dut_.rst_bb = 1;
            dut_.eval();
            in_reset_ = true;
            check(!dut_.out_strobe, "timing", [] { return std::string("out_strobe still high after rst_bb rose"); });
            apply_reset();
        }

        if (in_reset_)
            expect_ = reset_expect();
        else
            model_cycle(drive);

        dut_.clk_bb = 1;
        dut_.eval();
        dut_.clk_bb = 0;
        dut_.eval();
        ++now_;
        observe();
        if (seen_.out_strobe)
            received_.push_back({now_, seen_.y, seen_.saturated});
        check_outputs();
        check_snapshot(snapshot_address);
        if (take) {
            snapshot_ = candidate_;
            snapshot_cycle_ = now_ - 1;
            snapshot_valid_ = true;
        }
    }

private:
    static constexpr int kShownPerTest = 8;
    static constexpr int kShownTotal = 60;

    bool ready() const { return banks_.state(1 - banks_.active()) == BankState::Ready; }

    PortExpect reset_expect() const
    {
        PortExpect expect;
        expect.active = banks_.active();
        expect.ready = ready();
        return expect;
    }

    void apply_reset()
    {
        model_.reset();
        banks_.reset();
        outputs_.clear();
        basis_.clear();
        current_basis_ = BasisExpect{};
        current_basis_.sample = -1;
        for (int k = 0; k < kStates; ++k)
            current_basis_.basis[k] = uint32_t(model_.state(k) >> 23);
        snapshot_valid_ = false;
        strobe_last_ = false;
    }

    // Snapshot word of the latest take, once it is due
    void check_snapshot(int address)
    {
        long since = now_ - 1 - snapshot_cycle_;
        if (!snapshot_valid_ || since < kSnapshotDelay - 1)
            return;
        uint64_t expect = address < kStates ? snapshot_.state[address] : uint64_t(snapshot_.on_before);
        check(seen_.snapshot == expect, "snapshot", [&] {
            return "address " + std::to_string(address) + ", " + std::to_string(since) +
                   " cycles after the take: " + std::to_string(seen_.snapshot) + ", model " +
                   std::to_string(expect);
        });
    }

    // Requests of one cycle all see the bank state at the start of the cycle
    void model_cycle(const Drive& drive)
    {
        PortExpect next;
        const int active = banks_.active();
        const bool ready_before = ready();

        next.read_checked = true;
        next.read_address = drive.read_address;
        int read_bank = (drive.read_address & 64) ? active : 1 - active;
        next.read_data = banks_.read(read_bank, drive.read_address & 63);

        bool refused = false;
        if (drive.write)
            refused |= !banks_.write(Writer::Host, drive.address, drive.data);
        if (drive.commit)
            refused |= !banks_.commit(Writer::Host);
        next.refused_checked = true;
        next.refused = refused;

        if (drive.strobe) {
            if (drive.symbol_start && ready_before) {
                banks_.hold_swap(hold_);
                banks_.symbol_start();
            }
            model_.set_params(banks_.to_params());
            for (int k = 0; k < kStates; ++k)
                candidate_.state[k] = model_.state(k);
            candidate_.on_before = model_.last_on();
            strobe_last_ = true;
            sample_bank_ = banks_.active();
            sample_bank_valid_ = true;

            OutputExpect expect;
            expect.due = now_ + kLatency;
            expect.sample = samples_;
            expect.x = drive.x;
            expect.on = drive.on;
            expect.permit = drive.permit;
            expect.out = model_.step(drive.x, drive.on, drive.permit);
            outputs_.push_back(expect);

            BasisExpect basis;
            basis.from = now_ + kBasisDelay;
            basis.sample = samples_;
            std::copy(expect.out.basis, expect.out.basis + kStates, basis.basis);
            basis_.push_back(basis);

            last_strobe_ = now_;
            ++samples_;
            ++test_samples_;
        }

        next.active = banks_.active();
        next.ready = ready();
        expect_ = next;
    }

    void observe()
    {
        seen_.out_strobe = dut_.out_strobe;
        seen_.y = Sample{int16_t(dut_.y_i), int16_t(dut_.y_q)};
        seen_.saturated = dut_.saturated;
        seen_.refused = dut_.param_refused;
        seen_.read_data = dut_.param_read_data;
        seen_.active = dut_.bank_active;
        seen_.ready = dut_.bank_ready;
        seen_.snapshot = dut_.snapshot_data;
        for (int k = 0; k < kStates; ++k) {
            int low = 17 * k;
            uint64_t pair = dut_.basis[low / 32] | (uint64_t(dut_.basis[low / 32 + 1]) << 32);
            seen_.basis[k] = uint32_t(pair >> (low % 32)) & 0x1FFFF;
        }
    }

    void check_outputs()
    {
        // Output strobe timing and sample
        bool due = !outputs_.empty() && outputs_.front().due == now_;
        check(seen_.out_strobe == due, "timing", [&] {
            return due ? "no out_strobe " + std::to_string(kLatency) + " cycles after the strobe of sample " +
                             std::to_string(outputs_.front().sample)
                       : std::string("out_strobe without a strobe ") + std::to_string(kLatency) +
                             " cycles before";
        });
        if (due) {
            const OutputExpect& expect = outputs_.front();
            bool ok = seen_.y == expect.out.y && seen_.saturated == expect.out.saturated;
            check(ok, "sample", [&] {
                return "sample " + std::to_string(expect.sample) + " x " + sample_text(expect.x) + " on " +
                       std::to_string(expect.on) + " permit " + std::to_string(expect.permit) + ": y " +
                       sample_text(seen_.y) + " saturated " + std::to_string(seen_.saturated) +
                       ", model y " + sample_text(expect.out.y) + " saturated " +
                       std::to_string(expect.out.saturated) + " (c " + std::to_string(expect.out.ci) + ", " +
                       std::to_string(expect.out.cq) + ")";
            });
            outputs_.pop_front();
        }

        // Basis of the latest sample that has reached the port
        while (!basis_.empty() && basis_.front().from <= now_) {
            current_basis_ = basis_.front();
            basis_.pop_front();
        }
        bool same = std::equal(seen_.basis, seen_.basis + kStates, current_basis_.basis);
        check(same, "basis", [&] {
            std::string text = current_basis_.sample < 0 ? "after reset"
                                                         : "sample " + std::to_string(current_basis_.sample);
            for (int k = 0; k < kStates; ++k)
                if (seen_.basis[k] != current_basis_.basis[k])
                    text += ", s[" + std::to_string(k + 1) + "] " + std::to_string(seen_.basis[k]) +
                            " model " + std::to_string(current_basis_.basis[k]);
            return text;
        });

        // Bank of the latest sample, from the cycle after its strobe
        if (sample_bank_valid_)
            check(seen_.active == sample_bank_, "sample bank", [&] {
                return "bank_active " + std::to_string(seen_.active) + ", latest sample used bank " +
                       std::to_string(sample_bank_);
            });

        // Bank state, refusal and read-back
        check(seen_.active == expect_.active && seen_.ready == expect_.ready, "bank", [&] {
            return "bank_active " + std::to_string(seen_.active) + " bank_ready " + std::to_string(seen_.ready) +
                   ", model " + std::to_string(expect_.active) + " " + std::to_string(expect_.ready);
        });
        if (expect_.refused_checked)
            check(seen_.refused == expect_.refused, "refused", [&] {
                return "param_refused " + std::to_string(seen_.refused) + ", model " +
                       std::to_string(expect_.refused);
            });
        if (expect_.read_checked)
            check(seen_.read_data == expect_.read_data, "read", [&] {
                return "address " + std::to_string(expect_.read_address) + " read " + hex(seen_.read_data) +
                       ", model " + hex(expect_.read_data);
            });
    }

    Vbranch_unit dut_;
    Random noise_;
    BranchModel model_;
    ParamBanks banks_;
    std::deque<OutputExpect> outputs_;
    std::deque<BasisExpect> basis_;
    std::deque<Received> received_;
    BasisExpect current_basis_{};
    PortExpect expect_;
    Seen seen_{};
    bool in_reset_ = false;
    bool hold_ = false;
    bool strobe_last_ = false;
    SnapshotExpect candidate_{};
    SnapshotExpect snapshot_{};
    long snapshot_cycle_ = 0;
    bool snapshot_valid_ = false;
    int sample_bank_ = 0;
    bool sample_bank_valid_ = false;
    long now_ = 0;
    long samples_ = 0;
    long last_strobe_ = -1000;
    std::string test_;
    Tally test_tally_;
    Tally total_;
    std::map<std::string, long> kinds_;
    long test_samples_ = 0;
    int shown_ = 0;
    int total_shown_ = 0;
};

// Parameter sets

BranchParams unity()
{
    BranchParams params;
    params.wi[0] = 1 << 16;
    return params;
}

// Thermal poles from 1 us to 50 ms, heating near 2^16 at 6,000 rms
void spec_poles(BranchParams& params)
{
    for (int k = 0; k < kThermalPoles; ++k)
        txc::pole_fields(kSpecTimeConstants[k], params.a[k], params.sh[k]);
    txc::pole_fields(20e-6, params.a[txc::kOffState], params.sh[txc::kOffState]);
    txc::pole_fields(2e-6, params.a[txc::kSettleState], params.sh[txc::kSettleState]);
    params.q = 49152;
    params.ps = 12;
}

int random_weight(Random& random, bool gain_term)
{
    double pick = random.uniform();
    if (pick < 0.15)
        return 0;
    if (pick < 0.3)
        return random.uniform() < 0.5 ? kWeightMin : kWeightMax;
    if (pick < 0.6)
        return random.range(-4000, 4000);
    if (gain_term && pick < 0.8)
        return (1 << 16) + random.range(-8192, 8192);
    return random.range(kWeightMin, kWeightMax);
}

void random_heating(Random& random, BranchParams& params)
{
    switch (random.range(0, 3)) {
    case 0: params.q = 0; break;
    case 1: params.q = 49152; break;
    case 2: params.q = kFieldMax; break;
    default: params.q = uint32_t(random.range(0, kFieldMax)); break;
    }
    params.ps = random.uniform() < 0.3 ? 12 : uint32_t(random.range(0, 31));
}

enum class PoleStyle { Spec, Random, Fast };

BranchParams random_params(Random& random, PoleStyle style)
{
    BranchParams params;
    spec_poles(params);
    for (int k = 0; k < kStates; ++k) {
        if (style == PoleStyle::Random || (style == PoleStyle::Spec && random.uniform() < 0.1)) {
            params.a[k] = uint32_t(random.range(0, kFieldMax));
            params.sh[k] = uint32_t(random.range(0, 31));
        } else if (style == PoleStyle::Fast) {
            params.a[k] = uint32_t(random.range(kFieldMax / 2, kFieldMax));
            params.sh[k] = uint32_t(random.range(0, 3));
        }
    }
    random_heating(random, params);
    for (int k = 0; k < kWeights; ++k) {
        params.wi[k] = random_weight(random, k == 0);
        params.wq[k] = random_weight(random, false);
    }
    return params;
}

bool used_address(int address)
{
    return (address >= ParamBanks::kAddrA && address < ParamBanks::kAddrA + kStates) ||
           (address >= ParamBanks::kAddrSh && address < ParamBanks::kAddrSh + kStates) ||
           address == ParamBanks::kAddrQ || address == ParamBanks::kAddrPs ||
           (address >= ParamBanks::kAddrWi && address < ParamBanks::kAddrWi + kWeights) ||
           (address >= ParamBanks::kAddrWq && address < ParamBanks::kAddrWq + kWeights);
}

std::vector<std::pair<int, uint32_t>> words_of(const BranchParams& params)
{
    uint32_t words[ParamBanks::kWords];
    ParamBanks::params_to_words(params, words);
    std::vector<std::pair<int, uint32_t>> list;
    for (int address = 0; address < ParamBanks::kWords; ++address)
        if (used_address(address))
            list.push_back({address, words[address]});
    return list;
}

int unused_address(Random& random)
{
    int address;
    do
        address = random.range(0, ParamBanks::kWords - 1);
    while (used_address(address));
    return address;
}

// Input samples

struct SampleIn {
    Sample x;
    bool on = false;
    bool permit = false;
    bool symbol_start = false;
};

enum class DataStyle { Typical, FullScale, Zero, Uniform, Corners };

Sample draw_sample(Random& random, DataStyle style)
{
    auto typical = [&] {
        double sum = 0;
        for (int n = 0; n < 4; ++n)
            sum += random.uniform() - 0.5;
        return int16_t(std::max(-32768.0, std::min(32767.0, sum * 4000 * 3.46)));
    };
    auto corner = [&] {
        switch (random.range(0, 3)) {
        case 0: return int16_t(-32768);
        case 1: return int16_t(32767);
        case 2: return int16_t(0);
        default: return int16_t(random.range(-32768, 32767));
        }
    };
    switch (style) {
    case DataStyle::Typical: return Sample{typical(), typical()};
    case DataStyle::Zero: return Sample{0, 0};
    case DataStyle::Uniform: return Sample{int16_t(random.range(-32768, 32767)), int16_t(random.range(-32768, 32767))};
    case DataStyle::FullScale: {
        int16_t i = random.uniform() < 0.5 ? -32768 : 32767;
        int16_t q = random.uniform() < 0.5 ? -32768 : 32767;
        return Sample{i, q};
    }
    default: return Sample{corner(), corner()};
    }
}

DataStyle draw_style(Random& random)
{
    double pick = random.uniform();
    if (pick < 0.5)
        return DataStyle::Typical;
    if (pick < 0.6)
        return DataStyle::FullScale;
    if (pick < 0.7)
        return DataStyle::Zero;
    if (pick < 0.85)
        return DataStyle::Uniform;
    return DataStyle::Corners;
}

// Symbols with enables and permits formed as the sequencer forms them, at sample level
std::vector<SampleIn> symbol_traffic(Random& random, long count, int min_length, int max_length)
{
    std::vector<SampleIn> samples;
    std::vector<bool> eligible_woken;
    samples.reserve(count + max_length);
    while (long(samples.size()) < count) {
        int length = random.range(min_length, max_length);
        bool woken = random.uniform() < 0.5;
        bool eligible = random.uniform() > 0.05;
        DataStyle style = draw_style(random);
        for (int n = 0; n < length; ++n) {
            SampleIn in;
            in.x = draw_sample(random, style);
            in.symbol_start = n == 0;
            samples.push_back(in);
            eligible_woken.push_back(woken && eligible);
        }
    }

    // Enable from lead samples before an eligible woken sample to hold samples after it
    int lead = random.range(0, 8);
    int hold = random.range(0, 40);
    long size = long(samples.size());
    for (long n = 0; n < size; ++n) {
        bool ahead = false;
        for (long m = n; m <= std::min(size - 1, n + lead) && !ahead; ++m)
            ahead = eligible_woken[m];
        bool behind = false;
        for (long m = std::max(0L, n - hold); m < n && !behind; ++m)
            behind = eligible_woken[m];
        samples[n].on = ahead || behind;
        samples[n].permit = eligible_woken[n];
    }
    samples.resize(count);
    return samples;
}

// Independent random flags, in runs of varying density
std::vector<SampleIn> random_traffic(Random& random, long count)
{
    std::vector<SampleIn> samples;
    samples.reserve(count);
    while (long(samples.size()) < count) {
        int length = random.range(16, 200);
        double on_rate = random.uniform();
        double start_rate = random.uniform() < 0.5 ? 0.02 : 0.3;
        DataStyle style = draw_style(random);
        for (int n = 0; n < length && long(samples.size()) < count; ++n) {
            SampleIn in;
            in.x = draw_sample(random, style);
            in.on = random.uniform() < on_rate;
            in.permit = in.on ? random.uniform() < 0.8 : random.uniform() < 0.01;
            in.symbol_start = random.uniform() < start_rate;
            samples.push_back(in);
        }
    }
    return samples;
}

// Drivers shared by the tests

class Session {
public:
    Session(Bench& bench, Random& random) : bench_(bench), random_(random) {}

    Drive strobe(const SampleIn& in)
    {
        Drive drive;
        drive.strobe = true;
        drive.x = in.x;
        drive.on = in.on;
        drive.permit = in.permit;
        drive.symbol_start = in.symbol_start;
        return drive;
    }

    void sample(const SampleIn& in, int spacing = 4)
    {
        bench_.cycle(strobe(in));
        idle(spacing - 1);
    }

    void idle(int cycles)
    {
        for (int n = 0; n < cycles; ++n)
            bench_.cycle(Drive());
    }

    void write(int address, uint32_t data)
    {
        Drive drive;
        drive.write = true;
        drive.address = address;
        drive.data = data;
        bench_.cycle(drive);
    }

    void commit()
    {
        Drive drive;
        drive.commit = true;
        bench_.cycle(drive);
    }

    void write_all(const BranchParams& params)
    {
        for (auto [address, data] : words_of(params))
            write(address, data);
    }

    // Write, commit and swap in at a symbol start with the amplifier off
    void install(const BranchParams& params)
    {
        write_all(params);
        commit();
        SampleIn start;
        start.symbol_start = true;
        sample(start);
    }

    void reset(int cycles = 3)
    {
        Drive drive;
        drive.reset = true;
        for (int n = 0; n < cycles; ++n)
            bench_.cycle(drive);
    }

    void flush() { idle(kLatency + kBasisDelay + 2); }

    int spacing()
    {
        double pick = random_.uniform();
        if (pick < 0.005)
            return random_.range(13, 300);
        if (pick < 0.1)
            return random_.range(5, 12);
        return 4;
    }

private:
    Bench& bench_;
    Random& random_;
};

// Parameter writer that runs beside the traffic
class ParamWriter {
public:
    ParamWriter(Random& random, PoleStyle style, double start_rate) : random_(random), style_(style), rate_(start_rate) {}

    void fill(Drive& drive)
    {
        if (wait_ > 0) {
            --wait_;
            return;
        }
        if (queue_.empty()) {
            if (random_.uniform() < rate_)
                start();
            else if (random_.uniform() < rate_ * 0.05)
                drive.commit = true;
            return;
        }
        Step step = queue_.front();
        queue_.pop_front();
        if (step.commit) {
            drive.commit = true;
        } else {
            drive.write = true;
            drive.address = step.address;
            drive.data = step.data;
            // Commit in the cycle of the last write now and then
            if (!queue_.empty() && queue_.front().commit && random_.uniform() < 0.2) {
                drive.commit = true;
                queue_.pop_front();
            }
        }
        wait_ = random_.uniform() < 0.7 ? 0 : random_.range(1, 20);
    }

private:
    struct Step {
        bool commit;
        int address;
        uint32_t data;
    };

    void start()
    {
        BranchParams params = random_params(random_, style_);
        auto words = words_of(params);
        for (size_t n = words.size(); n > 1; --n)
            std::swap(words[n - 1], words[size_t(random_.range(0, int(n) - 1))]);
        if (random_.uniform() < 0.3)
            words.resize(size_t(random_.range(1, int(words.size()))));
        if (random_.uniform() < 0.1)
            words.push_back({unused_address(random_), uint32_t(random_.next() & ParamBanks::kWordMask)});
        for (auto [address, data] : words)
            queue_.push_back({false, address, data});
        queue_.push_back({true, 0, 0});
        if (random_.uniform() < 0.1)
            queue_.push_back({true, 0, 0});
    }

    Random& random_;
    PoleStyle style_;
    double rate_;
    std::deque<Step> queue_;
    int wait_ = 0;
};

// Random traffic with every kind of activity mixed in
struct MixConfig {
    PoleStyle poles = PoleStyle::Spec;
    bool symbols = true;
    int min_length = 32, max_length = 64;
    double writer_rate = 0.002;
    double hold_rate = 0.0;
    double reset_rate = 0.0;
    bool spacing = true;
    long progress = 0;
};

void run_mix(Bench& bench, Random& random, long count, const MixConfig& config)
{
    Session session(bench, random);
    ParamWriter writer(random, config.poles, config.writer_rate);
    std::vector<SampleIn> samples = config.symbols ? symbol_traffic(random, count, config.min_length, config.max_length)
                                                   : random_traffic(random, count);
    session.install(random_params(random, config.poles));

    int hold_left = 0;
    for (long n = 0; n < count; ++n) {
        // Hold the swap now and then
        if (hold_left > 0 && --hold_left == 0)
            bench.set_swap_hold(false);
        if (hold_left == 0 && random.uniform() < config.hold_rate) {
            hold_left = random.range(1, 200);
            bench.set_swap_hold(true);
        }

        int spacing = config.spacing ? session.spacing() : 4;
        for (int c = 0; c < spacing; ++c) {
            Drive drive;
            if (c == 0)
                drive = session.strobe(samples[n]);
            writer.fill(drive);
            bench.cycle(drive);
        }

        // Reset in mid-traffic, then access every port in the first cycle after it
        if (random.uniform() < config.reset_rate) {
            session.reset(random.range(1, 6));
            Drive first;
            if (bench.now() - bench.last_strobe() >= 4) {
                first = session.strobe(samples[n]);
                first.symbol_start = random.uniform() < 0.5;
            }
            first.write = true;
            first.address = random.range(0, 63);
            first.data = uint32_t(random.next() & ParamBanks::kWordMask);
            first.commit = random.uniform() < 0.3;
            bench.cycle(first);
            session.idle(3);
        }

        bench.received().clear();
        if (config.progress > 0 && (n + 1) % config.progress == 0)
            std::printf("  %ld samples, %ld checks, %ld failed\n", n + 1,
                        bench.test_tally().passed + bench.test_tally().failed, bench.test_tally().failed);
    }
    bench.set_swap_hold(false);
    session.flush();
}

// Directed tests

// Idle until the next output sample arrives
Bench::Received next_output(Bench& bench, Session& session)
{
    for (int n = 0; n < kLatencyAllowance + 8 && bench.received().empty(); ++n)
        session.idle(1);
    if (bench.received().empty())
        return Bench::Received{-1, Sample{}, false};
    Bench::Received out = bench.received().front();
    bench.received().pop_front();
    return out;
}

// S9 at full scale and every other basis zero, as after a clk_bb reset
bool reset_basis(const uint32_t* basis)
{
    for (int k = 0; k < kStates; ++k)
        if (basis[k] != (k == txc::kOffState ? uint32_t(txc::kBasisMax) : 0u))
            return false;
    return true;
}

void test_reset_state(Bench& bench, Random& random)
{
    Session session(bench, random);
    session.idle(2);
    bench.rule(!bench.seen().active && !bench.seen().ready, "bank A active and nothing ready at configuration");
    session.reset(4);
    session.idle(2);
    bench.rule(kLatency > 0 && kLatency <= kLatencyAllowance,
               "LATENCY " + std::to_string(kLatency) + " is outside 1 to " + std::to_string(kLatencyAllowance));
    bench.rule(!bench.seen().active && !bench.seen().ready, "bank states unchanged by a reset");
    bench.rule(reset_basis(bench.seen().basis), "basis after reset: s[9] full scale, every other zero");

    // Time one strobe through the pipeline
    SampleIn in;
    in.x = Sample{1000, -1000};
    in.on = in.permit = in.symbol_start = true;
    bench.received().clear();
    long sent = bench.now();
    session.sample(in, 1);
    Bench::Received out = next_output(bench, session);
    bench.rule(out.cycle - sent == kLatency, "out_strobe " + std::to_string(out.cycle - sent) +
                                                 " cycles after the strobe, LATENCY is " + std::to_string(kLatency));
    session.flush();

    // Snapshot of the first sample after a reset, read 24 cycles after the take
    session.reset(2);
    bench.cycle(session.strobe(in));
    Drive take;
    take.take = true;
    bench.cycle(take);
    session.idle(23);
    for (int address = 0; address < kSnapshotWords; ++address) {
        Drive read;
        read.snapshot_address = address;
        bench.cycle(read);
        uint64_t expect = address == txc::kOffState ? txc::kStateMax : 0;
        bench.rule(bench.seen().snapshot == expect, "snapshot word " + std::to_string(address) +
                                                        " of the first sample after a reset is " +
                                                        std::to_string(bench.seen().snapshot));
    }
    session.flush();
}

void test_unity_gain(Bench& bench, Random& random)
{
    Session session(bench, random);
    session.reset();
    BranchParams params = unity();
    spec_poles(params);
    session.install(params);
    session.flush();

    // With w[0] = 1.0 and every other weight zero, y is x
    std::deque<Sample> sent;
    bench.received().clear();
    for (int n = 0; n < 4000; ++n) {
        SampleIn in;
        in.x = draw_sample(random, n < 200 ? DataStyle::Corners : draw_style(random));
        in.on = in.permit = true;
        in.symbol_start = n % 40 == 0;
        session.sample(in);
        sent.push_back(in.x);
    }
    session.flush();
    bool same = bench.received().size() == sent.size();
    for (size_t n = 0; same && n < sent.size(); ++n)
        same = bench.received()[n].y == sent[n] && !bench.received()[n].saturated;
    bench.rule(same, "unity gain returns every sample unchanged");
}

void test_saturation(Bench& bench, Random& random)
{
    Session session(bench, random);
    session.reset();

    // Largest gain and full-scale input clip the output, but only when permitted
    BranchParams params = unity();
    spec_poles(params);
    params.wi[0] = kWeightMax;
    session.install(params);
    session.flush();
    bench.received().clear();
    SampleIn in;
    in.x = Sample{32767, -32768};
    in.on = in.permit = true;
    session.sample(in);
    in.permit = false;
    session.sample(in);
    Bench::Received clipped = next_output(bench, session);
    Bench::Received blocked = next_output(bench, session);
    bench.rule(clipped.y == Sample{32767, -32768} && clipped.saturated,
               "full-scale sample at the largest gain gives " + sample_text(clipped.y) + " saturated " +
                   std::to_string(clipped.saturated));
    bench.rule(blocked.y == Sample{0, 0} && !blocked.saturated, "sample without permit gives zero, not saturated");
    session.flush();

    // Weights at their extremes with corner inputs
    for (int round = 0; round < 6; ++round) {
        BranchParams extreme = random_params(random, round % 2 ? PoleStyle::Fast : PoleStyle::Spec);
        for (int k = 0; k < kStates; ++k) {
            extreme.wi[k] = random.uniform() < 0.5 ? kWeightMin : kWeightMax;
            extreme.wq[k] = random.uniform() < 0.5 ? kWeightMin : kWeightMax;
        }
        if (round < 3) {
            extreme.q = kFieldMax;
            extreme.ps = 0;
        }
        session.install(extreme);
        for (int n = 0; n < 1500; ++n) {
            SampleIn drive;
            drive.x = draw_sample(random, n % 3 ? DataStyle::FullScale : DataStyle::Corners);
            drive.on = random.uniform() < 0.9;
            drive.permit = drive.on;
            session.sample(drive);
        }
        session.flush();
    }
}

void test_strobe_spacing(Bench& bench, Random& random, long count)
{
    Session session(bench, random);
    session.reset();
    session.install(random_params(random, PoleStyle::Fast));
    std::vector<SampleIn> samples = symbol_traffic(random, count, 4, 40);
    for (const SampleIn& in : samples) {
        int spacing = random.uniform() < 0.5 ? 4 : random.range(5, 12);
        if (random.uniform() < 0.01)
            spacing = random.range(13, 400);
        session.sample(in, spacing);
    }
    session.flush();
}

void test_bank_rules(Bench& bench, Random& random)
{
    Session session(bench, random);
    session.reset();

    // Unity gain in both banks, then half gain written to B
    BranchParams unit = unity();
    spec_poles(unit);
    BranchParams half = unit;
    half.wi[0] = 1 << 15;
    session.install(unit);
    session.install(unit);
    bench.rule(!bench.seen().active, "two swaps bring bank A back to active");
    session.write_all(half);

    // Read both banks back
    auto unit_words = words_of(unit);
    auto half_words = words_of(half);
    for (size_t n = 0; n < half_words.size(); ++n) {
        Drive read;
        read.read_address = half_words[n].first;
        bench.cycle(read);
        bench.rule(bench.seen().read_data == half_words[n].second,
                   "writable bank word " + std::to_string(read.read_address) + " reads " + hex(bench.seen().read_data));
        read.read_address = 64 | unit_words[n].first;
        bench.cycle(read);
        bench.rule(bench.seen().read_data == unit_words[n].second,
                   "active bank word " + std::to_string(unit_words[n].first) + " reads " +
                       hex(bench.seen().read_data));
    }

    // Commit makes B ready, and writes and commits are then refused
    session.commit();
    bench.rule(bench.seen().ready && !bench.seen().active, "commit makes the writable bank ready");
    session.write(ParamBanks::kAddrWi, 12345);
    bench.rule(bench.seen().refused, "write to a ready bank is refused");
    Drive read;
    read.read_address = ParamBanks::kAddrWi;
    bench.cycle(read);
    bench.rule(bench.seen().read_data == uint32_t(1 << 15), "refused write leaves the ready bank unchanged");
    session.commit();
    bench.rule(bench.seen().refused, "commit of a ready bank is refused");

    // No swap on strobes without a symbol start
    SampleIn in;
    in.x = Sample{1000, -600};
    in.on = in.permit = true;
    for (int n = 0; n < 8; ++n)
        session.sample(in);
    bench.rule(!bench.seen().active && bench.seen().ready, "no swap without a symbol start");
    session.flush();

    // Swap at the symbol start, and that sample already uses B
    SampleIn start = in;
    start.symbol_start = true;
    bench.received().clear();
    session.sample(start, 1);
    bench.rule(bench.seen().active && !bench.seen().ready, "swap at the symbol start");
    Bench::Received first = next_output(bench, session);
    bench.rule(first.y == Sample{500, -300}, "first sample of the new symbol gives " + sample_text(first.y));
    session.flush();

    // A write in the cycle of a swap meets a ready bank and is refused
    session.write_all(unit);
    session.commit();
    Drive swap = session.strobe(start);
    swap.write = true;
    swap.address = ParamBanks::kAddrWi;
    swap.data = 777;
    bench.cycle(swap);
    bench.rule(bench.seen().refused && !bench.seen().active, "write in the swap cycle is refused");
    session.idle(3);

    // Commit in the cycle of a symbol start waits for the next one
    session.write_all(half);
    Drive meet = session.strobe(start);
    meet.commit = true;
    bench.cycle(meet);
    bench.rule(!bench.seen().active && bench.seen().ready && !bench.seen().refused,
               "commit at a symbol start makes the bank ready without a swap");
    session.idle(3);
    session.sample(start);
    bench.rule(bench.seen().active, "the next symbol start swaps");
    session.flush();

    // Write and commit in one cycle, symbol start in the next
    session.write_all(unit);
    Drive last;
    last.write = true;
    last.address = ParamBanks::kAddrWi;
    last.data = 1 << 14;
    last.commit = true;
    bench.cycle(last);
    SampleIn quick = start;
    quick.x = Sample{4000, 2000};
    bench.received().clear();
    session.sample(quick);
    Bench::Received out = next_output(bench, session);
    bench.rule(!bench.seen().active && out.y == Sample{1000, 500},
               "write, commit and symbol start on consecutive cycles give " + sample_text(out.y));
    session.flush();
}

void test_swap_hold(Bench& bench, Random& random)
{
    Session session(bench, random);
    session.reset();
    BranchParams unit = unity();
    spec_poles(unit);
    BranchParams half = unit;
    half.wi[0] = 1 << 15;
    session.install(unit);

    SampleIn in;
    in.x = Sample{-2000, 3000};
    in.on = in.permit = true;
    SampleIn start = in;
    start.symbol_start = true;

    session.write_all(half);
    session.commit();
    bool before = bench.seen().active;

    // Held through two symbol starts
    bench.set_swap_hold(true);
    for (int symbol = 0; symbol < 2; ++symbol) {
        session.sample(start);
        for (int n = 0; n < 5; ++n)
            session.sample(in);
    }
    bench.rule(bench.seen().active == before && bench.seen().ready, "swap_hold defers the swap");

    // Released between symbol starts: no swap until the next start
    bench.set_swap_hold(false);
    for (int n = 0; n < 5; ++n)
        session.sample(in);
    bench.rule(bench.seen().active == before, "releasing swap_hold alone does not swap");
    session.sample(start, 1);
    bench.rule(bench.seen().active != before && !bench.seen().ready, "swap at the first symbol start after the hold");
    session.idle(3);

    // Hold raised on the start strobe only
    session.write_all(unit);
    session.commit();
    before = bench.seen().active;
    bench.set_swap_hold(true);
    session.sample(start, 1);
    bench.set_swap_hold(false);
    session.idle(3);
    bench.rule(bench.seen().active == before, "hold on the start strobe alone defers the swap");
    session.sample(start);
    bench.rule(bench.seen().active != before, "next symbol start swaps");
    session.flush();
}

void test_reset_in_traffic(Bench& bench, Random& random, int rounds)
{
    Session session(bench, random);
    for (int round = 0; round < rounds; ++round) {
        session.reset();
        session.install(random_params(random, round % 2 ? PoleStyle::Fast : PoleStyle::Spec));
        if (round % 2)
            session.install(random_params(random, PoleStyle::Spec));

        // Warm the states, with new parameters written and sometimes committed
        std::vector<SampleIn> samples = symbol_traffic(random, random.range(50, 400), 8, 40);
        for (const SampleIn& in : samples)
            session.sample(in, 4);
        session.write_all(random_params(random, PoleStyle::Fast));
        if (round % 3 != 2)
            session.commit();
        bool active = bench.seen().active;
        bool ready = bench.seen().ready;

        // Reset with samples in flight, and requests on every port while it lasts
        SampleIn hot;
        hot.x = draw_sample(random, DataStyle::FullScale);
        hot.on = hot.permit = true;
        int in_flight = random.range(1, kLatency / 4);
        for (int n = 0; n < in_flight; ++n)
            session.sample(hot, n + 1 == in_flight ? random.range(1, 4) : 4);
        bench.received().clear();
        int length = random.range(1, 5);
        for (int n = 0; n < length; ++n) {
            Drive drive;
            if (n % 4 == 0) {
                drive = session.strobe(hot);
                drive.symbol_start = true;
            }
            drive.reset = true;
            drive.write = true;
            drive.address = ParamBanks::kAddrWi;
            drive.data = 99;
            drive.commit = true;
            bench.cycle(drive);
        }
        bench.rule(bench.seen().active == active && bench.seen().ready == ready && reset_basis(bench.seen().basis),
                   "bank states kept and basis at its reset values in reset");

        // Access every port in the first cycle after the reset
        long gap = bench.now() - bench.last_strobe();
        if (gap < 4)
            session.idle(int(4 - gap));
        long first_cycle = bench.now();
        Drive first = session.strobe(hot);
        first.symbol_start = true;
        first.write = true;
        first.address = ParamBanks::kAddrWq + 3;
        first.data = 4321;
        first.read_address = 64 | ParamBanks::kAddrWi;
        bench.cycle(first);
        bench.rule(bench.seen().refused == ready && bench.seen().active == (active != ready) && !bench.seen().ready,
                   ready ? "ready bank swaps at the first symbol start after reset and refuses the write"
                         : "write in the first cycle after reset accepted");
        Drive read;
        read.read_address = ParamBanks::kAddrWq + 3;
        bench.cycle(read);
        if (!ready)
            bench.rule(bench.seen().read_data == 4321, "first-cycle write reads back " + hex(bench.seen().read_data));
        while (bench.now() < first_cycle + kLatency + 4)
            session.idle(1);
        bool one = bench.received().size() == 1 && bench.received().front().cycle == first_cycle + kLatency;
        bench.rule(one, "only the first-cycle strobe comes out after the reset (" +
                            std::to_string(bench.received().size()) + " outputs)");
        session.flush();
    }
}

void test_write_then_reset(Bench& bench, Random& random)
{
    Session session(bench, random);
    session.reset();
    BranchParams unit = unity();
    spec_poles(unit);
    session.install(unit);
    session.install(unit);
    session.install(unit);
    bool active = bench.seen().active;

    // Write w[0] of the writable bank, and reset in the next cycle
    session.write(ParamBanks::kAddrWi, 1 << 15);
    session.reset(2);
    Drive read;
    read.read_address = ParamBanks::kAddrWi;
    bench.cycle(read);
    bench.rule(bench.seen().active == active && bench.seen().read_data == (1 << 15),
               "write just before the reset reads back " + hex(bench.seen().read_data));

    // Commit and swap it in: the datapath must use the word that reads back
    session.commit();
    SampleIn start;
    start.x = Sample{8000, -4000};
    start.on = start.permit = start.symbol_start = true;
    bench.received().clear();
    session.sample(start);
    Bench::Received out = next_output(bench, session);
    bench.rule(out.y == Sample{4000, -2000},
               "datapath uses the word written just before the reset, y " + sample_text(out.y));
    session.flush();
}

// Coverage summary from verilator_coverage

bool report_coverage(const std::string& data, const std::string& annotate)
{
    std::string command = "verilator_coverage --annotate " + annotate + " --annotate-min 1 " + data + " 2>&1";
    FILE* pipe = popen(command.c_str(), "r");
    if (!pipe)
        return false;
    char line[512];
    std::string total;
    while (std::fgets(line, sizeof line, pipe))
        if (std::strstr(line, "Total coverage"))
            total = line;
    int status = pclose(pipe);
    long hit = 0, points = 0;
    double percent = 0;
    if (status != 0 || std::sscanf(total.c_str(), " Total coverage (%ld/%ld) %lf%%", &hit, &points, &percent) != 3)
        return false;
    std::printf("line coverage of branch_unit: %.1f%% (%ld of %ld points), annotated in %s\n", percent, hit, points,
                annotate.c_str());
    return true;
}

struct Options {
    std::string scope = "ci";
    uint64_t seed = 1;
    std::string only;
    std::string coverage;
    std::string annotate;
};

}  // namespace

int main(int argc, char** argv)
{
    Options options;
    for (int n = 1; n < argc; ++n) {
        std::string arg = argv[n];
        auto value = [&]() -> std::string {
            if (n + 1 >= argc) {
                std::fprintf(stderr, "branch_tb: %s needs a value\n", arg.c_str());
                std::exit(2);
            }
            return argv[++n];
        };
        if (arg == "--scope")
            options.scope = value();
        else if (arg == "--seed")
            options.seed = std::stoull(value());
        else if (arg == "--test")
            options.only = value();
        else if (arg == "--coverage")
            options.coverage = value();
        else if (arg == "--annotate")
            options.annotate = value();
        else {
            std::fprintf(stderr, "usage: branch_tb [--scope ci|full] [--seed N] [--test NAME] "
                                 "[--coverage FILE --annotate DIR]\n");
            return 2;
        }
    }
    if (options.scope != "ci" && options.scope != "full") {
        std::fprintf(stderr, "branch_tb: unknown scope %s\n", options.scope.c_str());
        return 2;
    }
    const bool full = options.scope == "full";
    const long scale = full ? 50 : 1;

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(0, static_cast<char**>(nullptr));
    Bench bench(context.get(), options.seed);
    Random random(options.seed);

    std::printf("branch_unit: LATENCY %d cycles, basis %d cycles after the strobe, scope %s, seed %llu\n", kLatency,
                kBasisDelay, options.scope.c_str(), static_cast<unsigned long long>(options.seed));

    struct Test {
        std::string name;
        std::function<void()> body;
    };
    std::vector<Test> tests = {
        {"reset_state", [&] { test_reset_state(bench, random); }},
        {"unity_gain", [&] { test_unity_gain(bench, random); }},
        {"saturation", [&] { test_saturation(bench, random); }},
        {"bank_rules", [&] { test_bank_rules(bench, random); }},
        {"swap_hold", [&] { test_swap_hold(bench, random); }},
        {"write_then_reset", [&] { test_write_then_reset(bench, random); }},
        {"reset_in_traffic", [&] { test_reset_in_traffic(bench, random, full ? 400 : 40); }},
        {"strobe_spacing", [&] { test_strobe_spacing(bench, random, 20000 * scale); }},
        {"spec_poles", [&] {
             MixConfig config;
             config.progress = 100000;
             run_mix(bench, random, 100000 * scale, config);
         }},
        {"random_poles", [&] {
             MixConfig config;
             config.poles = PoleStyle::Random;
             config.symbols = false;
             config.writer_rate = 0.005;
             config.progress = 100000;
             run_mix(bench, random, 100000 * scale, config);
         }},
        {"fast_poles", [&] {
             MixConfig config;
             config.poles = PoleStyle::Fast;
             config.min_length = 4;
             config.max_length = 40;
             config.writer_rate = 0.005;
             config.progress = 100000;
             run_mix(bench, random, 50000 * scale, config);
         }},
        {"mixed", [&] {
             MixConfig config;
             config.poles = PoleStyle::Random;
             config.min_length = 1;
             config.max_length = 64;
             config.writer_rate = 0.01;
             config.hold_rate = 0.01;
             config.reset_rate = 0.0005;
             config.progress = 100000;
             run_mix(bench, random, 100000 * scale, config);
         }},
    };
    if (full)
        tests.push_back({"slow_poles", [&] {
                             MixConfig config;
                             config.writer_rate = 0;
                             config.spacing = false;
                             config.progress = 1000000;
                             run_mix(bench, random, 8000000, config);
                         }});

    int run = 0;
    for (const Test& test : tests) {
        if (!options.only.empty() && test.name != options.only)
            continue;
        ++run;
        bench.begin_test(test.name);
        std::printf("test %s\n", test.name.c_str());
        std::fflush(stdout);
        test.body();
        Tally tally = bench.test_tally();
        std::printf("test %s: %s, %ld samples, %ld checks, %ld failed%s\n", test.name.c_str(),
                    tally.failed ? "FAIL" : "ok", bench.test_samples(), tally.passed + tally.failed, tally.failed,
                    tally.failed ? (" (" + bench.failed_kinds() + ")").c_str() : "");
        std::fflush(stdout);
    }

    Tally total = bench.total();
    long passed = total.passed;
    long failed = total.failed;
    if (run == 0) {
        std::printf("no test named %s\n", options.only.c_str());
        ++failed;
    }

    if (!options.coverage.empty()) {
        context->coveragep()->write(options.coverage.c_str());
        if (report_coverage(options.coverage, options.annotate.empty() ? "coverage" : options.annotate)) {
            ++passed;
        } else {
            std::printf("FAIL line coverage could not be read from %s\n", options.coverage.c_str());
            ++failed;
        }
    }

    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed ? 1 : 0;
}
