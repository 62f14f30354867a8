// Capture and fit through the pins
#pragma once

#include <cstdint>
#include <vector>

#include "tests.hpp"

namespace tb {

namespace capture {

constexpr int kBranch = 2;

// Engine target of the closed-loop study, 0.85 x 0.072 with 20 fraction bits
constexpr uint32_t kTargetGainField = 64173;

// Fit status codes
constexpr uint32_t kOk = 0;
constexpr uint32_t kBankMixed = 1;
constexpr uint32_t kNoLag = 2;
constexpr uint32_t kFewSamples = 3;
constexpr uint32_t kOutOfRange = 4;
constexpr uint32_t kPoorFit = 5;
constexpr uint32_t kWriteRefused = 6;
constexpr uint32_t kDropped = 7;

// Entries that ended without filling, CAPTURE_STATUS [26:24]
constexpr uint32_t kEndNone = 0;
constexpr uint32_t kEndTriggerTimeout = 1;
constexpr uint32_t kEndStop = 2;
constexpr uint32_t kEndTrip = 3;
constexpr uint32_t kEndFillTimeout = 4;
constexpr uint32_t kEndObservationLost = 5;

// Schedule steps, CAPTURE_STATUS [3:1]
constexpr uint32_t kStepSelect = 1;
constexpr uint32_t kStepSettle = 2;
constexpr uint32_t kStepWake = 3;
constexpr uint32_t kStepOffset = 4;
constexpr uint32_t kStepFill = 5;

// Registers of the lms and hk slices that the cases use
constexpr uint16_t kTargetGainAddress = kLms | 0x001;
constexpr uint16_t kPowerThreshold = kLms | 0x002;
constexpr uint16_t kLimitW0 = kLms | 0x00B;
constexpr uint16_t kLimitWk = kLms | 0x00C;
constexpr uint16_t kTrackLength = kLms | 0x011;
constexpr uint16_t kClear = kLms | 0x00D;
constexpr uint16_t kFitCycles = kLms | 0x00F;
constexpr uint16_t kEventFill = kHk | 0x050;
constexpr uint16_t kEventLow = kHk | 0x051;
constexpr uint16_t kEventHigh = kHk | 0x052;
constexpr uint16_t kEventPop = kHk | 0x053;
constexpr uint16_t kEventClear = kHk | 0x055;
constexpr uint16_t kIrqCause = kHk | 0x060;

constexpr uint16_t fit_register(int branch, int offset) { return uint16_t(kLms | (0x100 + 0x10 * branch + offset)); }
constexpr uint16_t param_register(int branch, int word) { return uint16_t(reg::kParam + 0x80 * branch + word); }

// Event log entry sources
constexpr uint32_t kSourceProtection = 1;
constexpr uint32_t kSourceBank = 2;
constexpr uint32_t kSourceFit = 3;
constexpr uint32_t kSourceCapture = 4;
constexpr uint32_t kSourceLink = 5;
constexpr uint32_t kSourceReset = 6;

struct LogEntry {
    uint32_t source;
    uint32_t code;
    uint32_t argument;
    uint64_t time;
};

struct Schedule {
    uint8_t branches = 1u << kBranch;
    uint32_t wake = 1;
    uint32_t pre_delay = 8;
    uint32_t settle = 128;
    uint32_t timeout = 256;
    std::vector<uint32_t> offsets{0};
};

// Results of the last fit of a branch
struct FitResult {
    uint32_t status;
    int position;
    int capture_position;
    uint32_t used;
    uint64_t error;
    uint64_t target;
};

uint32_t poll(Fixture& top, uint16_t address, uint32_t mask, uint32_t want, uint64_t timeout, const char* what);

// Converter control word, with the observation select the converter shows
void converter_control(Fixture& top, uint32_t value);

// Power-up, arm and traffic with the converter board's observation path
void bring_up(Fixture& top);
void load_cold_start(Fixture& top, int branch);
void train_observation(Fixture& top);
// Engine target, and weight limits that every fit exceeds unless writes is set
void engine_settings(Fixture& top, bool writes);
// All of the above, ready for a schedule on the capture branch
void ready(Fixture& top, bool writes = false);

void write_schedule(Fixture& top, const Schedule& schedule);
void start_schedule(Fixture& top);
void stop_schedule(Fixture& top);

// Follow the observation select in the converter control word, which the
// schedule moves on its own
void follow_select(Fixture& top, uint8_t branches);
int select_shown();

uint32_t status(Fixture& top);
uint32_t wait_step(Fixture& top, uint32_t step, uint64_t timeout);
uint32_t wait_filled(Fixture& top, uint32_t filled, uint64_t timeout);
uint32_t wait_fits(Fixture& top, uint32_t fits, uint64_t timeout);
bool wait_fitting(Fixture& top, uint64_t timeout);
FitResult fit_result(Fixture& top, int branch);

void clear_log(Fixture& top);
std::vector<LogEntry> read_log(Fixture& top);
int count_entries(const std::vector<LogEntry>& log, uint32_t source, int code = -1, int argument = -1);

// Directed cases of capture_cases.cpp
void add_directed_cases(std::vector<TestCase>& cases);

}  // namespace capture

}  // namespace tb
