// Reference path and scoreboard
#include "reference.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <unordered_set>

namespace tb {

namespace {

// Training groups the receiver needs before it can lock again
constexpr int kTrainingNeeded = 64;

// Lookahead output of a group, counted from its first bit at the pins
constexpr double kLookaheadOffset = 14 * kCyclePs;

constexpr size_t kSlotHistory = 1 << 14;

// Enable rises and converter trainings kept for the groups still waiting
constexpr size_t kEdgeHistory = 256;

// Groups reach the references this many group times after they leave the
// pins, so that a kill seen at the pins can narrow a trip window first
constexpr size_t kPushDelay = 24;

// The kill acts on the pins at once and reaches the sequencer through a
// synchronizer in clk_bb. A clk_conv reset clears the pins itself, and the
// latch sees it up to four clk_hk cycles later.
constexpr uint64_t kKillBefore = 20 * kNs;
constexpr uint64_t kKillAfter = 240 * kNs;

uint64_t mix(uint64_t hash, uint64_t value)
{
    hash ^= value + 0x9E3779B97F4A7C15ull + (hash << 6) + (hash >> 2);
    hash *= 0xBF58476D1CE4E5B9ull;
    return hash ^ (hash >> 31);
}

}  // namespace

ModelPath::ModelPath()
{
    reset();
}

void ModelPath::reset()
{
    decoder_.reset();
    sequencer_.reset();
    sequencer_.set_armed(false);
    sequencer_.set_lead(0);
    sequencer_.set_hold(0);
    delay_.assign(txc::kLookaheadGroups, txc::Group());
    delay_valid_.assign(txc::kLookaheadGroups, false);
    for (int b = 0; b < txc::kBranches; ++b) {
        banks_[b].reset();
        models_[b].reset();
        models_[b].set_params(banks_[b].to_params());
        generation_[b] = banks_[b].generation();
    }
}

ModelPath::Out ModelPath::push(const txc::Group& in, uint16_t control)
{
    // The group that carries the second bad word is dropped with the link
    txc::ControlDecoder::Out decoded = decoder_.step(control);
    return advance(!decoded.framing_loss, in, decoded.start, decoded.mask, decoded.framing_loss);
}

ModelPath::Out ModelPath::push_idle()
{
    return advance(false, txc::Group(), false, 0, false);
}

// The same steps as txc::TxPath, in the same order
ModelPath::Out ModelPath::advance(bool valid, const txc::Group& in, bool start, uint8_t mask,
                                  bool framing_loss)
{
    Out out{};
    out.framing_loss = framing_loss;

    txc::Sequencer::CycleOut cycles[txc::kCyclesPerGroup];
    for (int c = 0; c < txc::kCyclesPerGroup; ++c) {
        cycles[c] = sequencer_.step(valid, c, start, mask);
        out.en[c] = cycles[c].en;
    }
    out.permit = cycles[0].permit;

    txc::Group leaving = delay_.front();
    bool leaving_valid = delay_valid_.front();
    delay_.pop_front();
    delay_valid_.pop_front();
    txc::Group entering = in;
    entering.payload = uint16_t((start ? txc::kStartFlag : 0) | mask);
    delay_.push_back(entering);
    delay_valid_.push_back(valid);

    out.valid = leaving_valid;

    // Step every model through a group time with no group, off and with zero input
    if (!leaving_valid) {
        for (int b = 0; b < txc::kBranches; ++b)
            models_[b].step(txc::Sample{}, false, false);
        return out;
    }

    for (int b = 0; b < txc::kBranches; ++b) {
        if (cycles[0].start)
            banks_[b].symbol_start();
        if (generation_[b] != banks_[b].generation()) {
            models_[b].set_params(banks_[b].to_params());
            generation_[b] = banks_[b].generation();
        }
        bool on = (cycles[0].en >> b) & 1;
        bool permit = (cycles[0].permit >> b) & 1;
        out.out.s[b] = models_[b].step(leaving.s[b], on, permit).y;
    }
    return out;
}

Scoreboard::Scoreboard(Bench& bench, Baseband& baseband, Receiver& receiver)
    : bench_(bench), baseband_(baseband), receiver_(receiver)
{
    candidates_.emplace_back();
    candidates_.back().story = "start";
    trace_from_ = uint64_t(plusarg_int("trace_from_ns", 0)) * kNs;
    baseband_.on_sent = [this](const Baseband::Sent& sent) { this->sent(sent); };
    receiver_.on_group.push_back([this](const Receiver::Group& group) { received(group); });
    receiver_.on_enable_edge = [this](const Receiver::Edge& edge) { enable_edge(edge); };
    receiver_.on_lock_lost = [this] {
        if (!disturbed(bench_.now(), true))
            tally.fail("the converter link lost its framing");
    };
}

// The specification's pin-to-pin latency at the reset offset of 24 steps,
// and 169.5 ps for every step of stored offset beyond it
constexpr double kLatencyAtResetPs = 1433326.0;
constexpr int kResetOffset = 24;

double Scoreboard::expected_latency() const
{
    return kLatencyAtResetPs + (offset_ - kResetOffset) * kStepPs + input_delay_;
}

// Latency used to pair converter groups with baseband groups: the one found
// at the start of the epoch, or the specification's until then
double Scoreboard::map_latency() const
{
    return mapping_locked_ ? epoch_latency_ : expected_latency();
}

void Scoreboard::host_write(Setting setting, int branch, int word, uint32_t value, uint8_t status, uint64_t at)
{
    actions_.push_back(Action{slot_at(at), setting, branch, word, value, status});
}

void Scoreboard::set_converter_control(bool link_training, bool obs_training, int branch, uint64_t from,
                                       uint64_t to)
{
    disturb(from, to, true);
    control_changes_.push_back(
        ControlChange{to, link_training, uint16_t((obs_training ? 0x80 : 0) | (branch & 7) << 4)});
}

// Group slot whose lookahead output falls at a wall time
uint64_t Scoreboard::slot_at(uint64_t time) const
{
    double target = double(time) - kLookaheadOffset;
    if (slots_.empty())
        return 0;
    const Slot& last = slots_.back();
    if (target > double(last.time)) {
        double ahead = std::ceil((target - double(last.time)) / kGroupPs);
        return last.index + uint64_t(ahead);
    }
    auto it = std::lower_bound(slots_.begin(), slots_.end(), target,
                               [](const Slot& slot, double t) { return double(slot.time) < t; });
    return it == slots_.end() ? last.index : it->index;
}

const Scoreboard::Slot* Scoreboard::find_slot(uint64_t index) const
{
    if (slots_.empty() || index < slots_.front().index || index > slots_.back().index)
        return nullptr;
    return &slots_[size_t(index - slots_.front().index)];
}

void Scoreboard::add_window(uint64_t from, uint64_t to, Kind kind, int watch)
{
    uint64_t first = slot_at(from);
    uint64_t last = slot_at(to) + 2;
    first = first > 2 ? first - 2 : 0;
    for (Candidate& candidate : candidates_)
        candidate.pending.push_back(Window{first, last, kind, watch});
}

// A trip window shrinks to a few slots once its kill has been seen
bool Scoreboard::window_range(const Window& window, uint64_t& first, uint64_t& last)
{
    first = window.first;
    last = window.last;
    if (window.watch < 0 || watches_[size_t(window.watch)].kill == 0)
        return false;
    KillWatch& watch = watches_[size_t(window.watch)];
    if (!watch.resolved) {
        watch.first = slot_at(watch.kill - kKillBefore);
        watch.last = slot_at(watch.kill + kKillAfter);
        watch.resolved = true;
    }
    first = std::max(window.first, watch.first);
    last = std::min(window.last, std::max(first, watch.last));
    return true;
}

void Scoreboard::expect_arm(uint64_t from, uint64_t to)
{
    add_window(from, to, kArmed);
}

void Scoreboard::expect_trip(uint64_t from, uint64_t to)
{
    watches_.push_back(KillWatch{from, to + 2 * kUs});
    add_window(from, to, kTripped, int(watches_.size() - 1));
    disturb(from, to + uint64_t(2 * txc::kLatencyCycles * kCyclePs));
}

void Scoreboard::link_down(uint64_t from, uint64_t to)
{
    add_window(from, to, kDown);
}

// A group that started before the reset can still be cut by it
void Scoreboard::expect_reset(uint64_t from, uint64_t to)
{
    add_window(from, to, kReset);
    uint64_t start = from > uint64_t(kGroupPs) ? from - uint64_t(kGroupPs) : 0;
    disturb(start, to + uint64_t(2 * txc::kLatencyCycles * kCyclePs));
}

void Scoreboard::apply(Candidate& candidate, Kind kind, uint64_t slot)
{
    static const char* names[] = {" arm@", " trip@", " down@", " reset@"};
    candidate.story += names[kind] + std::to_string(slot);
    if (kind == kReset) {
        candidate.path.reset();
        candidate.up = false;
        candidate.training = 0;
        return;
    }
    if (kind == kDown) {
        candidate.up = false;
        candidate.training = 0;
        return;
    }
    candidate.path.set_armed(kind == kArmed);
    if (kind == kArmed)
        candidate.armed_at = int64_t(slot);
}

size_t Scoreboard::disturb(uint64_t from, uint64_t to, bool link)
{
    disturbances_.push_back(Disturbance{from, to, link});
    return disturbances_.size() - 1;
}

bool Scoreboard::disturbed(uint64_t time, bool link) const
{
    for (const Disturbance& window : disturbances_)
        if (time >= window.from && time <= window.to && (window.link || !link))
            return true;
    return false;
}

void Scoreboard::sent(const Baseband::Sent& sent)
{
    slots_.push_back(Slot{sent.index, sent.time, sent.nominal, sent.training, {}});
    for (int c = 0; c < 4; ++c)
        slots_.back().cycle_time[c] = sent.cycle_time[c];
    if (slots_.size() > kSlotHistory)
        slots_.pop_front();
    unpushed_.push_back(sent);
    while (unpushed_.size() > kPushDelay) {
        push(unpushed_.front());
        unpushed_.pop_front();
    }
}

void Scoreboard::push(const Baseband::Sent& sent)
{
    uint64_t k = sent.index;

    // Host writes that took effect by this slot
    for (auto it = actions_.begin(); it != actions_.end();) {
        if (it->slot > k) {
            ++it;
            continue;
        }
        static const char* names[] = {"parameter word", "commit", "lead", "hold"};
        bool accepted = false;
        for (Candidate& candidate : candidates_) {
            ModelPath& path = candidate.path;
            switch (it->setting) {
            case kParamWord:
                accepted = path.banks(it->branch).write(txc::Writer::Host, it->word, it->value);
                break;
            case kCommit:
                accepted = path.banks(it->branch).commit(txc::Writer::Host);
                break;
            case kLead:
                accepted = path.set_lead(int(it->value));
                break;
            case kHold:
                accepted = path.set_hold(int(it->value));
                break;
            }
        }
        tally.check(accepted == (it->status == 0x80),
                    "%s %u (branch %d, word %d): the pins answered 0x%02x, the reference %s it", names[it->setting],
                    it->value, it->branch, it->word, it->status, accepted ? "took" : "refused");
        it = actions_.erase(it);
    }


    // Fork a reference for every slot an arm or a trip can land on
    std::vector<Candidate> born;
    for (Candidate& candidate : candidates_) {
        for (auto it = candidate.pending.begin(); it != candidate.pending.end();) {
            uint64_t first, last;
            window_range(*it, first, last);
            if (k < first) {
                ++it;
                continue;
            }
            Kind kind = it->kind;
            if (k < last) {
                Candidate child = candidate;
                child.pending.erase(child.pending.begin() + (it - candidate.pending.begin()));
                apply(child, kind, k);
                born.push_back(std::move(child));
                ++it;
            } else {
                apply(candidate, kind, k);
                it = candidate.pending.erase(it);
            }
        }
    }
    for (Candidate& child : born)
        candidates_.push_back(std::move(child));

    // Push the group into every reference
    for (Candidate& candidate : candidates_) {
        // Training groups carry the training word on the frame lane and on the data lanes
        ModelPath::Out out;
        bool training = txc::is_training_group(sent.group, sent.control);
        if (!candidate.up) {
            if (training) {
                ++candidate.training;
            } else if (candidate.training >= kTrainingNeeded) {
                candidate.up = true;
                candidate.path.link_lock();
            } else {
                candidate.training = 0;
            }
        }
        if (candidate.up) {
            candidate.training = 0;
            out = candidate.path.push(sent.group, sent.control);
            if (out.framing_loss) {
                candidate.up = false;
                candidate.training = 0;
            }
        } else {
            out = candidate.path.push_idle();
        }

        if (k >= uint64_t(txc::kLookaheadGroups)) {
            if (candidate.outputs.empty())
                candidate.base = k - txc::kLookaheadGroups;
            Expect expect{out.valid, out.out, {out.en[0], out.en[1], out.en[2], out.en[3]}, out.permit};
            candidate.outputs.push_back(expect);

            // Keep the enables and permits that the sequencer state still depends on
            size_t horizon = size_t(txc::kLookaheadGroups) +
                             size_t(candidate.path.sequencer().lead() + candidate.path.sequencer().hold()) / 4 + 40;
            candidate.recent.push_back(uint64_t(expect.en[0]) | uint64_t(expect.en[1]) << 8 |
                                       uint64_t(expect.en[2]) << 16 | uint64_t(expect.en[3]) << 24 |
                                       uint64_t(expect.permit) << 32 | uint64_t(expect.valid) << 40);
            while (candidate.recent.size() > horizon)
                candidate.recent.pop_front();
        }
    }

    merge();
    compare_ready();
}

// Drop references that can no longer behave differently from another one
void Scoreboard::merge()
{
    if (candidates_.size() < 2 || ++merge_count_ % 8 != 0)
        return;
    uint64_t now_slot = slots_.back().index;
    std::unordered_set<uint64_t> seen;
    std::vector<bool> drop(candidates_.size(), false);
    bool any = false;
    for (size_t i = 0; i < candidates_.size(); ++i) {
        const Candidate& candidate = candidates_[i];
        if (!candidate.pending.empty())
            continue;
        const ModelPath& path = candidate.path;
        uint64_t print = mix(0, path.armed());
        print = mix(print, candidate.up);
        print = mix(print, uint64_t(candidate.training));
        print = mix(print, candidate.base);
        print = mix(print, candidate.outputs.size());
        for (const Expect& expect : candidate.outputs) {
            print = mix(print, uint64_t(expect.en[0]) | uint64_t(expect.en[1]) << 8 | uint64_t(expect.en[2]) << 16 |
                                   uint64_t(expect.en[3]) << 24 | uint64_t(expect.permit) << 32 |
                                   uint64_t(expect.valid) << 40);
            for (int b = 0; b < txc::kBranches; ++b)
                print = mix(print, uint64_t(uint16_t(expect.out.s[b].i)) << 16 | uint16_t(expect.out.s[b].q));
        }

        // An armed sequencer also carries its arm moment and recent history
        if (path.armed()) {
            uint64_t horizon = uint64_t(candidate.recent.size());
            if (candidate.armed_at < 0 || now_slot - uint64_t(candidate.armed_at) < horizon)
                print = mix(print, uint64_t(candidate.armed_at));
            for (uint64_t value : candidate.recent)
                print = mix(print, value);
        }
        for (int b = 0; b < txc::kBranches; ++b) {
            const txc::BranchModel& model = path.model(b);
            for (int k = 0; k < txc::kStates; ++k)
                print = mix(print, model.state(k));
            print = mix(print, model.last_on());
            const txc::ParamBanks& banks = path.banks(b);
            print = mix(print, uint64_t(banks.active()) | uint64_t(banks.state(0)) << 4 |
                                   uint64_t(banks.state(1)) << 8 | uint64_t(banks.generation()) << 16);
        }
        if (!seen.insert(print).second) {
            drop[i] = true;
            any = true;
        }
    }
    if (any)
        keep(drop, true);
}

// Remove the references flagged (or, with remove false, those not flagged)
void Scoreboard::keep(const std::vector<bool>& flags, bool remove)
{
    size_t out = 0;
    for (size_t i = 0; i < candidates_.size(); ++i) {
        if (flags[i] == remove)
            continue;
        if (out != i)
            candidates_[out] = std::move(candidates_[i]);
        ++out;
    }
    candidates_.resize(out);
}

void Scoreboard::received(const Receiver::Group& group)
{
    while (!control_changes_.empty() && control_changes_.front().at <= group.time) {
        conv_training_ = control_changes_.front().training;
        conv_payload_ = control_changes_.front().payload;
        control_changes_.pop_front();
    }
    bool quiet = disturbed(group.time, true);
    if (!group.control_ok && !quiet)
        tally.fail("converter control word 0x%04x has bad fixed bits", group.control);
    if (!group.on_rising)
        tally.fail("converter nibbles do not start on rising conv_clk edges");

    // Converter payload, or the training word on every lane
    bool enables_low = !group.en[0] && !group.en[1] && !group.en[2] && !group.en[3];
    if (conv_training_) {
        bool ok = group.control == txc::kTrainingWord && enables_low;
        for (int b = 0; b < txc::kBranches && ok; ++b) {
            int c = b / 2;
            uint16_t nibble = (txc::kTrainingWord >> (12 - 4 * c)) & 0xF;
            uint16_t word = uint16_t(nibble * 0x1111);
            ok = uint16_t(group.group.s[b].i) == word && uint16_t(group.group.s[b].q) == word;
        }
        if (!quiet)
            tally.check(ok, "converter group during link training is not the training word on every lane");
        // The enables are held low here, so the next rise is not a lead
        last_idle_ = true;
        last_permit_ = 0xFF;
        trainings_.push_back(group.time);
        if (trainings_.size() > kEdgeHistory)
            trainings_.pop_front();
        return;
    }
    if (!quiet && group.control_ok)
        tally.check(txc::payload_of(group.control) == conv_payload_,
                    "converter payload 0x%03x, expected 0x%03x", txc::payload_of(group.control), conv_payload_);

    arrivals_.push_back(group);
    compare_ready();
}

// The baseband group that left the pins one latency earlier
const Scoreboard::Slot* Scoreboard::source_of(uint64_t time, double latency) const
{
    double target = double(time) - latency;
    if (slots_.empty())
        return nullptr;
    auto it = std::lower_bound(slots_.begin(), slots_.end(), target,
                               [](const Slot& slot, double t) { return double(slot.time) < t; });
    const Slot* match = nullptr;
    for (auto candidate : {it, it == slots_.begin() ? it : it - 1})
        if (candidate != slots_.end() && std::fabs(double(candidate->time) - target) < kGroupPs / 2)
            match = &*candidate;
    return match;
}

// Every reference has produced this slot
bool Scoreboard::ready(uint64_t slot) const
{
    for (const Candidate& candidate : candidates_)
        if (candidate.outputs.empty() || slot >= candidate.base + candidate.outputs.size())
            return false;
    return true;
}

bool Scoreboard::matches(const Expect& expect, const Receiver::Group& group) const
{
    for (int b = 0; b < txc::kBranches; ++b)
        if (expect.out.s[b] != group.group.s[b])
            return false;
    for (int c = 0; c < 4; ++c)
        if (expect.en[c] != group.en[c])
            return false;
    return true;
}

void Scoreboard::describe(const Expect& expect, const Receiver::Group& group, uint64_t slot) const
{
    for (int b = 0; b < txc::kBranches; ++b)
        if (expect.out.s[b] != group.group.s[b]) {
            tally.fail("slot %lu branch %d: pins %d,%d, reference %d,%d (permit 0x%02x, %zu references, %s)",
                       (unsigned long)slot, b, group.group.s[b].i, group.group.s[b].q, expect.out.s[b].i,
                       expect.out.s[b].q, expect.permit, candidates_.size(), candidates_.front().story.c_str());
            return;
        }
    tally.fail("slot %lu enables: pins %02x %02x %02x %02x, reference %02x %02x %02x %02x (%zu references, %s)",
               (unsigned long)slot, group.en[0], group.en[1], group.en[2], group.en[3], expect.en[0], expect.en[1],
               expect.en[2], expect.en[3], candidates_.size(), candidates_.front().story.c_str());
}

// In a kill each cycle's enables and each branch's sample are cleared at
// their own moment, so a group may hold a mix of reference and zero
bool Scoreboard::partly_cleared(const std::vector<Candidate>& candidates, uint64_t slot,
                                const Receiver::Group& group)
{
    for (const Candidate& candidate : candidates) {
        const Expect& expect = candidate.outputs[size_t(slot - candidate.base)];
        bool ok = true;
        for (int b = 0; b < txc::kBranches && ok; ++b)
            ok = group.group.s[b] == expect.out.s[b] || (group.group.s[b].i == 0 && group.group.s[b].q == 0);
        for (int c = 0; c < 4 && ok; ++c)
            ok = group.en[c] == expect.en[c] || group.en[c] == 0;
        if (ok)
            return true;
    }
    return false;
}

// Drop the reference outputs up to a slot that has been compared
void Scoreboard::forget(uint64_t slot)
{
    for (Candidate& candidate : candidates_)
        while (!candidate.outputs.empty() && candidate.base <= slot) {
            candidate.outputs.pop_front();
            ++candidate.base;
        }
}

void Scoreboard::compare_ready()
{
    while (!arrivals_.empty()) {
        const Receiver::Group& group = arrivals_.front();

        // Pair groups afresh after every disturbance
        for (const Disturbance& window : disturbances_)
            if (window.to > last_arrival_ && window.to <= group.time) {
                mapping_locked_ = false;
                epoch_open_ = false;
            }

        bool enables_low = !group.en[0] && !group.en[1] && !group.en[2] && !group.en[3];
        const Slot* source = source_of(group.time, map_latency());
        if (!source) {
            ++unmapped_;
            if (!group.data_zero || (!enables_low && !disturbed(group.time)))
                tally.fail("converter group at %.3f ns matches no baseband group and is not idle",
                           group.time / 1000.0);
            else
                tally.pass();
            last_arrival_ = group.time;
            arrivals_.pop_front();
            continue;
        }
        uint64_t slot = source->index;

        // Old slots the references have already dropped are not compared
        bool lost = true;
        for (const Candidate& candidate : candidates_)
            if (candidate.outputs.empty() || slot >= candidate.base)
                lost = false;
        if (lost) {
            last_arrival_ = group.time;
            arrivals_.pop_front();
            continue;
        }
        if (!ready(slot))
            return;

        // Find the latency on the first group with data or an enable, which
        // names its slot
        bool relocked = false;
        if (!mapping_locked_ && !(group.data_zero && enables_low) && !disturbed(group.time)) {
            relocked = true;
            const int reach = 8;
            if (!ready(slot + reach))
                return;
            bool found = false;
            for (int step = 0; step <= reach && !found; ++step) {
                for (int sign : {1, -1}) {
                    uint64_t other = slot + uint64_t(sign * step);
                    const Slot* in = find_slot(other);
                    bool any_match = false;
                    for (const Candidate& candidate : candidates_)
                        if (in && other >= candidate.base &&
                            matches(candidate.outputs[size_t(other - candidate.base)], group))
                            any_match = true;
                    if (!any_match)
                        continue;
                    epoch_latency_ = double(group.time) - double(in->time);
                    slot = other;
                    found = true;
                    break;
                }
            }
            if (!found)
                tally.fail("converter group at %.3f ns matches no reference group within %d group times of the "
                           "specification's latency", group.time / 1000.0, reach);
            else
                tally.note("converter groups pair with baseband groups at a latency of %.3f ns",
                           epoch_latency_ / 1000.0);
            if (!found)
                epoch_latency_ = expected_latency();
            mapping_locked_ = true;
        }

        // While the converter link itself is disturbed a group can hold bits
        // from both sides of a clock stop, so it is not compared
        if (disturbed(group.time, true)) {
            last_slot_ = slot;
            last_time_ = group.time;
            forget(slot);
            last_arrival_ = group.time;
            arrivals_.pop_front();
            continue;
        }

        if (last_slot_ != UINT64_MAX && slot <= last_slot_ && !disturbed(group.time) && !relocked &&
            !(group.data_zero && enables_low)) {
            tally.fail("slot %lu arrived again at the converter pins (repeated group)", (unsigned long)slot);
            last_arrival_ = group.time;
            arrivals_.pop_front();
            continue;
        }

        bool quiet = disturbed(group.time);
        bool idle = group.data_zero && enables_low;
        std::vector<bool> good(candidates_.size());
        bool any = false;
        for (size_t i = 0; i < candidates_.size(); ++i) {
            const Candidate& candidate = candidates_[i];
            good[i] = matches(candidate.outputs[size_t(slot - candidate.base)], group);
            any = any || good[i];
        }
        bool exact = any;

        // Time the enables against a reference that matched, because the
        // first one may be waiting for a trip that has already happened
        Expect lead_expect{};
        int lead = 0;
        if (exact) {
            size_t matched = size_t(std::find(good.begin(), good.end(), true) - good.begin());
            const Candidate& candidate = candidates_[matched];
            lead_expect = candidate.outputs[size_t(slot - candidate.base)];
            lead = candidate.path.sequencer().lead();
        }
        if (trace_from_ && group.time >= trace_from_) {
            const Expect& e = candidates_.front().outputs[size_t(slot - candidates_.front().base)];
            tally.note("trace slot %lu: pins en %02x %02x %02x %02x b0 %d,%d zero %d | reference valid %d en %02x %02x "
                       "%02x %02x permit %02x b0 %d,%d up %d armed %d",
                       (unsigned long)slot, group.en[0], group.en[1], group.en[2], group.en[3], group.group.s[0].i,
                       group.group.s[0].q, group.data_zero, e.valid, e.en[0], e.en[1], e.en[2], e.en[3], e.permit,
                       e.out.s[0].i, e.out.s[0].q, candidates_.front().up, candidates_.front().path.armed());
        }
        if (!any && quiet)
            any = idle || partly_cleared(candidates_, slot, group);
        if (exact && !(quiet && idle) && std::find(good.begin(), good.end(), false) != good.end())
            keep(good, false);
        if (any) {
            tally.pass();
        } else {
            const Candidate& first = candidates_.front();
            describe(first.outputs[size_t(slot - first.base)], group, slot);
            if (!group.data_zero && !searched_) {
                searched_ = true;
                search(group, slot);
            }
        }

        // Groups with data or enables follow each other in order, none lost
        // or repeated. Between idle groups the pairing cannot be seen, and
        // the phase search moves it.
        if (last_slot_ != UINT64_MAX && slot != last_slot_ + 1 && !idle && !last_idle_ && !quiet &&
            !disturbed(last_time_) && !relocked)
            tally.fail("converter skipped from slot %lu to slot %lu (lost groups)", (unsigned long)last_slot_,
                       (unsigned long)slot);
        last_idle_ = idle;
        if (exact && !group.data_zero)
            record_latency(slot, group);
        if (exact)
            check_lead(lead_expect, lead, group);
        ++compared_;
        if (!group.data_zero)
            ++nonzero_;
        last_slot_ = slot;
        last_time_ = group.time;
        last_arrival_ = group.time;
        forget(slot);
        arrivals_.pop_front();
    }
}

// After a mismatch, look for the group among the neighbouring slots to
// show how far the latency is off
void Scoreboard::search(const Receiver::Group& group, uint64_t slot)
{
    const Candidate& first = candidates_.front();
    for (uint64_t other = first.base; other < first.base + first.outputs.size(); ++other) {
        if (other == slot || !matches(first.outputs[size_t(other - first.base)], group))
            continue;
        const Slot* in = find_slot(other);
        if (in)
            tally.note("the converter group matches slot %lu instead, a latency of %.3f ns against %.3f ns",
                       (unsigned long)other, (double(group.time) - double(in->time)) / 1000.0,
                       expected_latency() / 1000.0);
        return;
    }
}

void Scoreboard::record_latency(uint64_t slot, const Receiver::Group& group)
{
    const Slot* in = find_slot(slot);
    if (!in)
        return;
    if (!epoch_open_) {
        epochs_.emplace_back();
        Epoch& epoch = epochs_.back();
        std::fill(epoch.branch_low, epoch.branch_low + txc::kBranches, 1e18);
        std::fill(epoch.branch_high, epoch.branch_high + txc::kBranches, -1e18);
        epoch.start = group.time;
        epoch_open_ = true;
    }
    Epoch& epoch = epochs_.back();
    double latency = double(group.time) - double(in->time);
    double nominal = double(group.time) - in->nominal;
    ++epoch.groups;
    epoch.low = std::min(epoch.low, latency);
    epoch.high = std::max(epoch.high, latency);
    epoch.nominal_low = std::min(epoch.nominal_low, nominal);
    epoch.nominal_high = std::max(epoch.nominal_high, nominal);
    for (int b = 0; b < txc::kBranches; ++b) {
        if (group.group.s[b].i == 0 && group.group.s[b].q == 0)
            continue;
        double branch = double(group.cycle_time[b / 2]) - double(in->cycle_time[b / 2]);
        epoch.branch_low[b] = std::min(epoch.branch_low[b], branch);
        epoch.branch_high[b] = std::max(epoch.branch_high[b], branch);
    }

    // The specification's constant, measured from the start of the first bit
    // at bb_data. Where inside the bit the count starts is not specified, so
    // the whole bit is allowed, with one phase step and the wander on top.
    double limit = kBitPs + kStepPs + baseband_.wander_amplitude() + 10 + latency_slack_;
    if (std::fabs(latency - expected_latency()) > limit && !latency_reported_) {
        latency_reported_ = true;
        tally.fail("pin-to-pin latency %.3f ns, the specification's is %.3f ns (offset %d steps)",
                   latency / 1000.0, expected_latency() / 1000.0, offset_);
    }
}

// The enable of the first woken group of a burst rises exactly the lead
// before the group's first bit, and half a cycle and the output delay of the
// converter lanes more at the pins
void Scoreboard::check_lead(const Expect& expect, int lead, const Receiver::Group& group)
{
    double expected = lead * kCyclePs + kClockPs + double(receiver_.enable_advance());
    for (int b = 0; b < txc::kBranches; ++b) {
        bool woken = (expect.permit >> b) & 1;
        bool first = woken && !((last_permit_ >> b) & 1);
        uint64_t rise = first ? rise_before(b, group.cycle_time[0]) : 0;
        if (rise != 0) {
            double distance = double(group.cycle_time[0]) - double(rise);
            if (distance <= expected + 5) {
                ++lead_checks_;
                lead_low_ = std::min(lead_low_, distance);
                lead_high_ = std::max(lead_high_, distance);
                tally.check(std::fabs(distance - expected) <= 3.0,
                            "pa_en[%d] rose %.3f ns before its first woken sample, the lead is %.3f ns", b,
                            distance / 1000.0, expected / 1000.0);
            }
        }
    }
    last_permit_ = expect.permit;
}

// The last rise of an enable up to a moment. Comparisons wait for the
// references, so a later rise may already have been seen. A converter
// training in between holds the enables low and leaves no rise to time.
uint64_t Scoreboard::rise_before(int branch, uint64_t time) const
{
    const std::deque<uint64_t>& rises = rises_[branch];
    auto it = std::upper_bound(rises.begin(), rises.end(), time);
    if (it == rises.begin())
        return 0;
    uint64_t rise = *(it - 1);
    for (uint64_t training : trainings_)
        if (training > rise && training <= time)
            return 0;
    return rise;
}

void Scoreboard::enable_edge(const Receiver::Edge& edge)
{
    // An enable cleared off the converter clock is a kill
    if (edge.position != 2 && (edge.after & ~edge.before) == 0)
        for (KillWatch& watch : watches_)
            if (watch.kill == 0 && edge.time >= watch.from && edge.time <= watch.to)
                watch.kill = edge.time;

    for (int b = 0; b < txc::kBranches; ++b) {
        if (!((edge.after >> b) & 1) || ((edge.before >> b) & 1))
            continue;
        rises_[b].push_back(edge.time);
        if (rises_[b].size() > kEdgeHistory)
            rises_[b].pop_front();
    }

    // An enable moves with the converter edge that launches the third bit of
    // a nibble, half a cycle ahead of the word it belongs to. Only a kill may
    // clear enables at any other moment.
    bool aligned = edge.position == 2;
    bool kill = edge.after == 0 && disturbed(edge.time);
    if (aligned || kill)
        tally.pass();
    else
        tally.fail("pa_en %02x -> %02x at %.3f ns is not half a cycle ahead of a converter word (bit %d)",
                   edge.before, edge.after, edge.time / 1000.0, edge.position);
}

void Scoreboard::debug_state() const
{
    const Candidate& first = candidates_.front();
    tally.note("debug: waiting %zu (first at %lu ps), reference outputs %lu..%lu, last pushed slot %lu, %zu references",
               arrivals_.size(), arrivals_.empty() ? 0ul : (unsigned long)arrivals_.front().time,
               (unsigned long)first.base, (unsigned long)(first.base + first.outputs.size()),
               unpushed_.empty() ? 0ul : (unsigned long)unpushed_.front().index, candidates_.size());
}

void Scoreboard::report()
{
    for (size_t i = 0; i < candidates_.size() && i < 3; ++i)
        tally.note("reference %zu: %s", i, candidates_[i].story.c_str());
    for (size_t w = 0; w < watches_.size(); ++w)
        if (watches_[w].kill)
            tally.note("trip %zu: kill seen at the pins %.1f ns after its earliest moment", w,
                       (watches_[w].kill - watches_[w].from) / 1000.0);
    tally.note("compared %lu converter groups (%lu with data), %lu outside any baseband group, %zu references left",
               (unsigned long)compared_, (unsigned long)nonzero_, (unsigned long)unmapped_, candidates_.size());
    double low = 1e18, high = -1e18;
    for (size_t e = 0; e < epochs_.size(); ++e) {
        const Epoch& epoch = epochs_[e];
        tally.note("latency epoch %zu from %.3f us: %.3f to %.3f ns pin to pin, %.3f to %.3f ns without wander, %lu groups",
                   e, epoch.start / 1e6, epoch.low / 1000.0, epoch.high / 1000.0, epoch.nominal_low / 1000.0,
                   epoch.nominal_high / 1000.0, (unsigned long)epoch.groups);
        std::string line;
        for (int b = 0; b < txc::kBranches; ++b) {
            char text[64];
            if (epoch.branch_low[b] > epoch.branch_high[b])
                std::snprintf(text, sizeof text, " b%d -", b);
            else
                std::snprintf(text, sizeof text, " b%d %.3f", b, epoch.branch_low[b] / 1000.0);
            line += text;
        }
        tally.note("  branch latency ns:%s", line.c_str());

        // Within an epoch only the injected wander may move it
        tally.check(epoch.nominal_high - epoch.nominal_low <= 10.0,
                    "latency epoch %zu drifts by %.3f ns beyond the injected wander", e,
                    (epoch.nominal_high - epoch.nominal_low) / 1000.0);
        low = std::min(low, epoch.nominal_low);
        high = std::max(high, epoch.nominal_high);
    }
    if (lead_checks_ > 0)
        tally.note("enable lead measured %lu times, %.3f to %.3f ns before the first woken sample (lead %d)",
                   (unsigned long)lead_checks_, lead_low_ / 1000.0, lead_high_ / 1000.0,
                   candidates_.front().path.sequencer().lead());
    if (!epochs_.empty()) {
        double limit = kStepPs + 2 * baseband_.wander_amplitude() + 10;
        tally.check(high - low <= limit, "latency differs by %.3f ns between epochs (limit %.3f ns)",
                    (high - low) / 1000.0, limit / 1000.0);
        if (shared_latency_)
            std::printf("latency_ns %.3f %.3f expected %.3f epochs %zu\n", low / 1000.0, high / 1000.0,
                        expected_latency() / 1000.0, epochs_.size());
        else
            tally.note("latency %.3f to %.3f ns without wander, the input delay of %.3f ns included, not compared "
                       "with other runs", low / 1000.0, high / 1000.0, input_delay_ / 1000.0);
    }
}

}  // namespace tb
