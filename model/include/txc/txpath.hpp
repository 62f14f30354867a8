// Transmit path at group level
#pragma once

#include <cstdint>
#include <deque>

#include "txc/banks.hpp"
#include "txc/branch.hpp"
#include "txc/link.hpp"
#include "txc/sequencer.hpp"

namespace txc {

class TxPath {
public:
    struct GroupOut {
        bool valid;
        Group out;          // payload is the converter payload
        Group in;           // the input group as it left the lookahead
        uint8_t en[4];      // per cycle of the group
        uint8_t permit;
        uint8_t swapped;    // branches whose banks swapped at this group
        uint8_t saturated;
        bool framing_loss;  // second bad control word in a row at this push
    };

    TxPath();

    // clk_bb reset: sequencer, decoder, lookahead and model states cleared,
    // banks back to A active, armed cleared
    void reset();

    bool set_lead(int cycles) { return sequencer_.set_lead(cycles); }
    bool set_hold(int cycles) { return sequencer_.set_hold(cycles); }
    // Takes effect at the first cycle of the next push.
    void set_armed(bool armed) { sequencer_.set_armed(armed); }
    bool armed() const { return sequencer_.armed(); }
    // Converter payload bits P[7:4]
    void set_observation(bool training_request, int branch);

    ParamBanks& banks(int branch) { return banks_[branch]; }
    BranchModel& model(int branch) { return models_[branch]; }
    Sequencer& sequencer() { return sequencer_; }

    // One call per group entering the lookahead
    GroupOut push(const Group& in);
    // Same, with the control word as received (for corrupted words)
    GroupOut push_control(const Group& in, uint16_t cw);
    // A group time with no group passed on (link down). The branch models
    // still step on it, off and with a zero sample.
    GroupOut push_idle();

private:
    GroupOut advance(bool valid, const Group& in, bool start, uint8_t mask, bool framing_loss);

    ControlDecoder decoder_;
    Sequencer sequencer_;
    ParamBanks banks_[kBranches];
    BranchModel models_[kBranches];
    std::deque<Group> delay_;
    std::deque<bool> delay_valid_;
    uint32_t generation_[kBranches] = {};
    uint16_t converter_payload_ = 0;
};

}  // namespace txc
