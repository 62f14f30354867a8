// Top-level bench core
#include "bench.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>

#include "Vtop.h"
#include "verilated.h"
#include "verilated_vpi.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace tb {

Tally tally;

namespace {
VerilatedContext* plusarg_context = nullptr;
constexpr long kPrintedFailures = 40;
}  // namespace

bool Tally::check(bool ok, const char* format, ...)
{
    va_list args;
    va_start(args, format);
    if (ok && !planted_.empty() && format[0] == '[') {
        std::string id;
        tagged(format, args, id);
        ok = id != planted_;
        if (!ok)
            std::printf("%12.3f ns  check %s planted to fail\n", time_ / 1000.0, id.c_str());
        va_end(args);
        va_start(args, format);
    }
    if (ok)
        ++passed_;
    else
        vfail(format, args);
    va_end(args);
    return ok;
}

void Tally::fail(const char* format, ...)
{
    va_list args;
    va_start(args, format);
    vfail(format, args);
    va_end(args);
}

// The message, and its tag with the moment added, or "-" without a tag
std::string Tally::tagged(const char* format, va_list args, std::string& id) const
{
    va_list copy;
    va_copy(copy, args);
    int length = std::vsnprintf(nullptr, 0, format, copy);
    va_end(copy);
    std::string message(size_t(std::max(length, 0)) + 1, '\0');
    std::vsnprintf(&message[0], message.size(), format, args);
    message.resize(size_t(std::max(length, 0)));

    size_t end = message[0] == '[' ? message.find(']') : std::string::npos;
    if (end == std::string::npos) {
        id = "-";
        return message;
    }
    id = message.substr(1, end - 1);
    if (!moment_.empty() && id.find('@') == std::string::npos)
        id += "@" + moment_;
    return "[" + id + "]" + message.substr(end + 1);
}

void Tally::vfail(const char* format, va_list args)
{
    std::string id;
    std::string message = tagged(format, args, id);
    ++failed_;
    ++failed_by_id_[id];
    if (failed_ > kPrintedFailures) {
        if (failed_ == kPrintedFailures + 1)
            std::printf("%12.3f ns  FAIL  further failures are counted only\n", time_ / 1000.0);
        return;
    }
    std::printf("%12.3f ns  FAIL  %s\n", time_ / 1000.0, message.c_str());
    std::fflush(stdout);
}

void Tally::print_failures() const
{
    for (const auto& entry : failed_by_id_)
        std::printf("check failed: %s %ld\n", entry.first.c_str(), entry.second);
}

void Tally::note(const char* format, ...)
{
    va_list args;
    va_start(args, format);
    std::printf("%12.3f ns  ", time_ / 1000.0);
    std::vprintf(format, args);
    std::printf("\n");
    std::fflush(stdout);
    va_end(args);
}

Probe::Probe(const std::string& name) : name_(name)
{
    std::string full = "TOP." + name;
    handle_ = vpi_handle_by_name(const_cast<PLI_BYTE8*>(full.c_str()), nullptr);
}

uint64_t Probe::get() const
{
    if (!handle_)
        return 0;
    s_vpi_value value;
    value.format = vpiVectorVal;
    vpi_get_value(static_cast<vpiHandle>(handle_), &value);
    int width = vpi_get(vpiSize, static_cast<vpiHandle>(handle_));
    uint64_t result = value.value.vector[0].aval;
    if (width > 32)
        result |= uint64_t(value.value.vector[1].aval) << 32;
    return result;
}

void Probe::put(uint64_t data)
{
    if (!handle_) {
        tally.fail("internal signal %s is not visible in this build", name_.c_str());
        return;
    }
    s_vpi_vecval words[2];
    words[0].aval = uint32_t(data);
    words[0].bval = 0;
    words[1].aval = uint32_t(data >> 32);
    words[1].bval = 0;
    s_vpi_value value;
    value.format = vpiVectorVal;
    value.value.vector = words;
    vpi_put_value(static_cast<vpiHandle>(handle_), &value, nullptr, vpiNoDelay);
}

Bench::Bench(int argc, char** argv) : context_(new VerilatedContext)
{
    context_->commandArgs(argc, argv);
    plusarg_context = context_.get();
    tally.plant(plusarg_string("plant_check", ""));
    top_.reset(new Vtop(context_.get()));
    top_->host_cs_n = 1;
    top_->host_sclk = 0;
    top_->host_mosi = 0;
    VerilatedVpi::callCbs(cbStartOfSimulation);
    internals_ = probe("txcomp_top.armed_bb").found();
}

Bench::~Bench() = default;

Probe& Bench::probe(const std::string& name)
{
    auto found = probes_.find(name);
    if (found == probes_.end())
        found = probes_.emplace(name, Probe(name)).first;
    return found->second;
}

void Bench::at(uint64_t time, std::function<void()> action)
{
    if (time < now_)
        time = now_;
    events_.push(Event{time, order_++, std::move(action)});
}

void Bench::step()
{
    uint64_t next = UINT64_MAX;
    if (!events_.empty())
        next = events_.top().time;
    if (top_->eventsPending() && top_->nextTimeSlot() < next)
        next = top_->nextTimeSlot();
    if (next == UINT64_MAX) {
        std::printf("bench: nothing left to simulate\n");
        std::exit(2);
    }
    now_ = next;
    context_->time(now_);
    tally.set_time(now_);

    // Apply every testbench event of this time slot, then evaluate once
    while (!events_.empty() && events_.top().time == now_) {
        Event event = events_.top();
        events_.pop();
        event.action();
    }
    top_->eval();
    ++evaluations_;
    for (auto& watcher : watchers_)
        watcher();
}

void Bench::run_until(uint64_t time)
{
    for (;;) {
        uint64_t next = UINT64_MAX;
        if (!events_.empty())
            next = events_.top().time;
        if (top_->eventsPending() && top_->nextTimeSlot() < next)
            next = top_->nextTimeSlot();
        if (next > time)
            break;
        step();
    }
    if (time > now_) {
        now_ = time;
        context_->time(now_);
        tally.set_time(now_);
    }
}

bool Bench::wait_for(const std::function<bool()>& condition, uint64_t timeout)
{
    uint64_t deadline = now_ + timeout;
    while (!condition()) {
        uint64_t next = UINT64_MAX;
        if (!events_.empty())
            next = events_.top().time;
        if (top_->eventsPending() && top_->nextTimeSlot() < next)
            next = top_->nextTimeSlot();
        if (next > deadline) {
            run_until(deadline);
            return condition();
        }
        step();
    }
    return true;
}

void Bench::finish(const std::string& coverage_file)
{
    top_->final();
#if VM_COVERAGE
    if (!coverage_file.empty())
        context_->coveragep()->write(coverage_file.c_str());
#else
    (void)coverage_file;
#endif
}

bool plusarg_flag(const char* name)
{
    std::string match = plusarg_context->commandArgsPlusMatch(name);
    return !match.empty() && match == std::string("+") + name;
}

long plusarg_int(const char* name, long fallback)
{
    std::string key = std::string(name) + "=";
    std::string match = plusarg_context->commandArgsPlusMatch(key.c_str());
    if (match.empty())
        return fallback;
    return std::strtol(match.c_str() + key.size() + 1, nullptr, 0);
}

std::string plusarg_string(const char* name, const std::string& fallback)
{
    std::string key = std::string(name) + "=";
    std::string match = plusarg_context->commandArgsPlusMatch(key.c_str());
    if (match.empty())
        return fallback;
    return match.substr(key.size() + 1);
}

}  // namespace tb
