// Top-level bench core
#pragma once

#include <cstdarg>
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <queue>
#include <string>
#include <vector>

class Vtop;
class VerilatedContext;

namespace tb {

// Link and clock periods in ps
constexpr double kBitPs = 1e6 / 491.52;
constexpr double kClockPs = 2 * kBitPs;
constexpr double kCyclePs = 2 * kClockPs;
constexpr double kGroupPs = 4 * kCyclePs;
constexpr double kObsClockPs = 1e6 / 184.32;
constexpr double kOscPs = 40000.0;
constexpr double kStepPs = kCyclePs / 48;

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000 * kNs;

// Pass and fail counts, with a cap on printed failures
class Tally {
public:
    void pass(int count = 1) { passed_ += count; }
    // A message that begins with a tag in brackets names its check, so that
    // a listed miss can name it. The moment, when one is set, is added to
    // the tag after an @, and +plant_check=ID fails the check ID on purpose.
    bool check(bool ok, const char* format, ...) __attribute__((format(printf, 3, 4)));
    void fail(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void set_moment(const std::string& moment) { moment_ = moment; }
    void plant(const std::string& id) { planted_ = id; }
    // One line for every check that failed, "-" for the failures without a tag
    void print_failures() const;
    void note(const char* format, ...) __attribute__((format(printf, 2, 3)));
    long passed() const { return passed_; }
    long failed() const { return failed_; }
    void set_time(uint64_t ps) { time_ = ps; }

private:
    std::string tagged(const char* format, va_list args, std::string& id) const;
    void vfail(const char* format, va_list args);
    long passed_ = 0;
    long failed_ = 0;
    uint64_t time_ = 0;
    std::string moment_;
    std::string planted_;
    std::map<std::string, long> failed_by_id_;
};

extern Tally tally;

// Handle on one internal signal, found by hierarchical name
class Probe {
public:
    Probe() = default;
    explicit Probe(const std::string& name);
    bool found() const { return handle_ != nullptr; }
    uint64_t get() const;
    void put(uint64_t value);

private:
    void* handle_ = nullptr;
    std::string name_;
};

class Bench {
public:
    Bench(int argc, char** argv);
    ~Bench();

    Vtop& pins() { return *top_; }
    uint64_t now() const { return now_; }

    void at(uint64_t time, std::function<void()> action);
    void on_eval(std::function<void()> watcher) { watchers_.push_back(std::move(watcher)); }

    void run_until(uint64_t time);
    void run_for(uint64_t duration) { run_until(now_ + duration); }
    bool wait_for(const std::function<bool()>& condition, uint64_t timeout);

    // Internal signals, which only the RTL build exposes
    bool internals() const { return internals_; }
    Probe& probe(const std::string& name);

    uint64_t evaluations() const { return evaluations_; }
    void finish(const std::string& coverage_file);

private:
    struct Event {
        uint64_t time;
        uint64_t order;
        std::function<void()> action;
        bool operator>(const Event& other) const
        {
            return time != other.time ? time > other.time : order > other.order;
        }
    };

    void step();

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtop> top_;
    std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events_;
    std::vector<std::function<void()>> watchers_;
    std::map<std::string, Probe> probes_;
    uint64_t now_ = 0;
    uint64_t order_ = 0;
    uint64_t evaluations_ = 0;
    bool internals_ = false;
};

// Plusarg helpers
bool plusarg_flag(const char* name);
long plusarg_int(const char* name, long fallback);
std::string plusarg_string(const char* name, const std::string& fallback);

}  // namespace tb
