// Zero-delay three-valued simulator with 64 lanes
#pragma once
#include "patsim.hpp"

#include <unordered_map>

namespace patsim {

struct Design {
    const Netlist &netlist;
    int nets = 0;
    std::vector<int> driver;                    // instance per net, -1 for none
    std::vector<int> fanout_start, fanout;      // comb and level cells reading a net
    std::vector<int> timing_start, timing;      // flops with a clock, clear or preset pin on a net
    std::vector<uint8_t> eager;                 // per instance
    std::vector<int> level;                     // per instance
    int levels = 0;
    std::vector<int> comb_order;                // every comb cell, inputs first
    std::vector<int> flops;
    std::vector<int> state_offset;              // per instance
    int states = 0;
    std::vector<int> flop_group;                // per instance, -1 off the chains
    std::vector<int> clock_pin;                 // per flop with a plain rising clock pin, else -1

    explicit Design(const Netlist &n);
};

// Bit-sliced counters, one per lane
struct LaneCounter {
    uint64_t bits[20] = {};
    void add(uint64_t mask) {
        for (int i = 0; i < 20 && mask; i++) {
            uint64_t carry = bits[i] & mask;
            bits[i] ^= mask;
            mask = carry;
        }
    }
    int lane(int l) const {
        int v = 0;
        for (int i = 0; i < 20; i++) v |= int((bits[i] >> l) & 1) << i;
        return v;
    }
    void clear() {
        for (auto &b : bits) b = 0;
    }
};

class Sim {
public:
    explicit Sim(const Design &d);
    void clear_faults();
    void force_net(int net, uint64_t lanes, int value);
    void force_pin(int inst, int input, uint64_t lanes, int value);
    void reset();
    void start_states(uint64_t lanes, int value);  // power-up value of every register and latch in these lanes
    void drive(int net, Val value);          // a primary input
    void settle();
    Val observe(int net);                    // pulls a lazy net
    void evaluate_all();
    const Val &value(int net) const { return net_[net]; }

    // flop changes by group since the last clear, lane by lane
    uint64_t active = ALL;                   // lanes in use
    bool count_changes = false;
    std::vector<LaneCounter> group_changes;  // groups, then one for flops off the chains
    LaneCounter all_changes;
    uint64_t changed_flops = 0;

private:
    const Design &d_;
    std::vector<Val> net_, state_, last_clock_;
    std::vector<uint8_t> dirty_, queued_, pending_mark_;
    std::vector<std::vector<int>> queue_;
    int queue_min_ = 0;
    std::vector<int> pending_;
    std::vector<uint8_t> net_forced_, inst_forced_;
    std::unordered_map<int, Val> net_force_;                 // zero lanes, one lanes
    std::unordered_map<long long, Val> pin_force_;
    std::vector<int> stack_;

    Val apply_net_force(int net, Val v) const;
    void read_inputs(int inst, Val *vars) const;
    bool read_known_inputs(int inst, Val *vars) const;
    Val evaluate(const Function &f, const Val *vars) const;
    void write(int net, Val v);
    void changed(int net);
    void mark_dirty(int inst);
    void pull(int net);
    void eval_comb(int inst);
    void eval_level(int inst);
    void update_flops();
    void propagate();
    Val sample(int inst, const Function &f, uint64_t lanes, Val *vars);
};

}  // namespace patsim
