// Zero-delay simulation: clock and reset cones run eagerly, the rest on demand
#include "sim.hpp"

#include <algorithm>
#include <functional>

namespace patsim {

Design::Design(const Netlist &n) : netlist(n) {
    nets = n.net_names.size();
    int count = n.instances.size();
    driver.assign(nets, -1);
    for (int i = 0; i < count; i++)
        for (int o : n.instances[i].outputs) {
            if (o < 0) continue;
            if (driver[o] >= 0)
                throw Error("net " + n.net_names[o] + " has two drivers: " + n.instances[driver[o]].name +
                            " and " + n.instances[i].name);
            driver[o] = i;
        }
    for (auto &p : n.port_dir)
        if (p.second == 0 && driver[n.net_index.at(p.first)] >= 0)
            throw Error("input port " + p.first + " is driven by a cell");
    for (auto &c : n.constants)
        if (driver[c.first] >= 0) throw Error("constant net driven by a cell");

    // fanout lists
    std::vector<std::vector<int>> fan(nets), tim(nets);
    for (int i = 0; i < count; i++) {
        const Instance &inst = n.instances[i];
        auto kind = inst.type->kind;
        if (kind == CellType::COMB || kind == CellType::LEVEL) {
            for (int in : inst.inputs)
                if (in >= 0 && (fan[in].empty() || fan[in].back() != i)) fan[in].push_back(i);
        } else if (kind == CellType::FLOP) {
            flops.push_back(i);
            for (int p : inst.type->timing_pins) {
                int in = inst.inputs[p];
                if (in >= 0 && (tim[in].empty() || tim[in].back() != i)) tim[in].push_back(i);
            }
        }
    }
    auto flatten = [&](std::vector<std::vector<int>> &lists, std::vector<int> &start, std::vector<int> &flat) {
        start.assign(nets + 1, 0);
        for (int k = 0; k < nets; k++) start[k + 1] = start[k] + lists[k].size();
        flat.clear();
        flat.reserve(start[nets]);
        for (auto &l : lists) flat.insert(flat.end(), l.begin(), l.end());
    };
    flatten(fan, fanout_start, fanout);
    flatten(tim, timing_start, timing);

    // eager cone: everything that reaches a clock, clear, preset or latch pin
    eager.assign(count, 0);
    std::vector<int> work;
    std::vector<uint8_t> seen(nets, 0);
    for (int i = 0; i < count; i++) {
        const Instance &inst = n.instances[i];
        if (inst.type->kind == CellType::FLOP || inst.type->kind == CellType::LEVEL) {
            if (inst.type->kind == CellType::LEVEL) eager[i] = 1;
            for (int p : inst.type->timing_pins)
                if (inst.inputs[p] >= 0 && !seen[inst.inputs[p]]) {
                    seen[inst.inputs[p]] = 1;
                    work.push_back(inst.inputs[p]);
                }
        }
    }
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        int d = driver[net];
        if (d < 0 || n.instances[d].type->kind != CellType::COMB) continue;
        if (eager[d]) continue;
        eager[d] = 1;
        for (int in : n.instances[d].inputs)
            if (in >= 0 && !seen[in]) {
                seen[in] = 1;
                work.push_back(in);
            }
    }

    // levels and order of the combinational and level-sensitive cells
    level.assign(count, 0);
    std::vector<uint8_t> mark(count, 0);
    std::function<int(int)> visit = [&](int i) -> int {
        if (mark[i] == 2) return level[i];
        if (mark[i] == 1) throw Error("combinational loop through " + n.instances[i].name);
        mark[i] = 1;
        int l = 0;
        for (int in : n.instances[i].inputs) {
            if (in < 0) continue;
            int dr = driver[in];
            if (dr < 0) continue;
            auto k = n.instances[dr].type->kind;
            if (k == CellType::COMB || k == CellType::LEVEL) l = std::max(l, visit(dr) + 1);
        }
        level[i] = l;
        mark[i] = 2;
        comb_order.push_back(i);
        levels = std::max(levels, l + 1);
        return l;
    };
    for (int i = 0; i < count; i++) {
        auto k = n.instances[i].type->kind;
        if (k == CellType::COMB || k == CellType::LEVEL) visit(i);
    }

    state_offset.assign(count, -1);
    for (int i = 0; i < count; i++) {
        auto &t = *n.instances[i].type;
        if (!t.states.empty()) {
            state_offset[i] = states;
            states += t.states.size();
        }
    }
    flop_group.assign(count, -1);

    clock_pin.assign(count, -1);
    for (int f : flops) {
        const Function &c = n.instances[f].type->clocked_on;
        if (c.code.size() == 1 && c.code[0].first == Function::PUSH) clock_pin[f] = c.code[0].second;
    }
}

Sim::Sim(const Design &d) : d_(d) {
    int count = d.netlist.instances.size();
    net_.assign(d.nets, val_x());
    state_.assign(d.states, val_x());
    last_clock_.assign(count, val_x());
    dirty_.assign(count, 0);
    queued_.assign(count, 0);
    pending_mark_.assign(count, 0);
    queue_.assign(d.levels + 1, {});
    queue_min_ = d.levels + 1;
    net_forced_.assign(d.nets, 0);
    inst_forced_.assign(count, 0);
    group_changes.assign(5, LaneCounter());
}

void Sim::clear_faults() {
    for (auto &f : net_force_) net_forced_[f.first] = 0;
    for (auto &f : pin_force_) inst_forced_[f.first / 1024] = 0;
    net_force_.clear();
    pin_force_.clear();
}

void Sim::force_net(int net, uint64_t lanes, int value) {
    Val &f = net_force_[net];
    if (!net_forced_[net]) f = {0, 0};
    net_forced_[net] = 1;
    (value ? f.one : f.zero) |= lanes;
}

void Sim::force_pin(int inst, int input, uint64_t lanes, int value) {
    long long key = (long long)inst * 1024 + input;
    auto it = pin_force_.find(key);
    if (it == pin_force_.end()) it = pin_force_.emplace(key, Val{0, 0}).first;
    inst_forced_[inst] = 1;
    (value ? it->second.one : it->second.zero) |= lanes;
}

Val Sim::apply_net_force(int net, Val v) const {
    if (!net_forced_[net]) return v;
    const Val &f = net_force_.at(net);
    v.zero = (v.zero & ~f.one) | f.zero;
    v.one = (v.one & ~f.zero) | f.one;
    return v;
}

void Sim::read_inputs(int inst, Val *vars) const {
    const Instance &in = d_.netlist.instances[inst];
    size_t n = in.inputs.size();
    for (size_t i = 0; i < n; i++) vars[i] = in.inputs[i] < 0 ? val_x() : net_[in.inputs[i]];
    if (inst_forced_[inst])
        for (size_t i = 0; i < n; i++) {
            auto it = pin_force_.find((long long)inst * 1024 + i);
            if (it == pin_force_.end()) continue;
            vars[i].zero = (vars[i].zero & ~it->second.one) | it->second.zero;
            vars[i].one = (vars[i].one & ~it->second.zero) | it->second.one;
        }
    int off = d_.state_offset[inst];
    for (size_t s = 0; s < in.type->states.size(); s++) vars[n + s] = state_[off + s];
}

// The exact result is needed only where the quick one is unknown in a lane in use
Val Sim::evaluate(const Function &f, const Val *vars) const {
    Val r = f.eval(vars);
    if (v_unknown(r) & active) r = f.eval_exact(vars);
    return r;
}

// Inputs whose driver waits for evaluation read as unknown
bool Sim::read_known_inputs(int inst, Val *vars) const {
    const Instance &in = d_.netlist.instances[inst];
    bool stale = false;
    for (size_t i = 0; i < in.inputs.size(); i++) {
        int n = in.inputs[i];
        if (n >= 0 && d_.driver[n] >= 0 && dirty_[d_.driver[n]]) stale = true;
    }
    read_inputs(inst, vars);
    if (!stale) return false;
    for (size_t i = 0; i < in.inputs.size(); i++) {
        int n = in.inputs[i];
        if (n >= 0 && d_.driver[n] >= 0 && dirty_[d_.driver[n]]) {
            vars[i] = val_x();
            if (inst_forced_[inst]) {
                auto it = pin_force_.find((long long)inst * 1024 + i);
                if (it != pin_force_.end()) {
                    vars[i].zero = (vars[i].zero & ~it->second.one) | it->second.zero;
                    vars[i].one = (vars[i].one & ~it->second.zero) | it->second.one;
                }
            }
        }
    }
    return true;
}

void Sim::reset() {
    std::fill(net_.begin(), net_.end(), val_x());
    std::fill(state_.begin(), state_.end(), val_x());
    std::fill(last_clock_.begin(), last_clock_.end(), val_x());
    std::fill(queued_.begin(), queued_.end(), 0);
    std::fill(pending_mark_.begin(), pending_mark_.end(), 0);
    for (auto &q : queue_) q.clear();
    queue_min_ = d_.levels + 1;
    pending_.clear();
    for (int n = 0; n < d_.nets; n++) net_[n] = apply_net_force(n, val_x());
    for (auto &c : d_.netlist.constants) net_[c.first] = apply_net_force(c.first, c.second ? val_1() : val_0());
    const auto &insts = d_.netlist.instances;
    for (size_t i = 0; i < insts.size(); i++) {
        auto k = insts[i].type->kind;
        dirty_[i] = k == CellType::COMB && !d_.eager[i];
    }
    Val vars[64];
    for (int i : d_.comb_order) {
        if (!d_.eager[i]) continue;
        read_inputs(i, vars);
        auto &t = *insts[i].type;
        for (size_t o = 0; o < t.outputs.size(); o++) {
            int net = insts[i].outputs[o];
            if (net >= 0) net_[net] = apply_net_force(net, evaluate(t.output_functions[o], vars));
        }
    }
}

void Sim::start_states(uint64_t lanes, int value) {
    const auto &insts = d_.netlist.instances;
    Val vars[64];
    for (size_t i = 0; i < insts.size(); i++) {
        const CellType &t = *insts[i].type;
        int off = d_.state_offset[i];
        if (off < 0 || (t.kind != CellType::FLOP && t.kind != CellType::LEVEL)) continue;
        for (size_t s = 0; s < t.states.size(); s++) {
            bool inverse = s == 1 && t.states.size() == 2;
            state_[off + s] = v_select(state_[off + s], (value != inverse) ? val_1() : val_0(), lanes);
        }
    }
    for (size_t i = 0; i < insts.size(); i++) {
        const Instance &in = insts[i];
        const CellType &t = *in.type;
        if (d_.state_offset[i] < 0 || (t.kind != CellType::FLOP && t.kind != CellType::LEVEL)) continue;
        read_inputs(i, vars);
        for (size_t o = 0; o < in.outputs.size(); o++)
            if (in.outputs[o] >= 0) write(in.outputs[o], evaluate(t.output_functions[o], vars));
    }

    // Nothing has clocked a register or a clock gate's latch since power-up, so each takes its clock's
    // present level as the last
    for (size_t i = 0; i < insts.size(); i++)
        if (insts[i].type->kind == CellType::LEVEL && insts[i].type->gate_clock >= 0) {
            read_inputs(i, vars);
            last_clock_[i] = v_select(last_clock_[i], vars[insts[i].type->gate_clock], lanes);
        }
    propagate();
    for (int f : d_.flops) {
        read_inputs(f, vars);
        last_clock_[f] = v_select(last_clock_[f], evaluate(insts[f].type->clocked_on, vars), lanes);
    }
    for (int f : pending_) pending_mark_[f] = 0;
    pending_.clear();
}

void Sim::write(int net, Val v) {
    v = apply_net_force(net, v);
    if (v == net_[net]) return;
    net_[net] = v;
    changed(net);
}

void Sim::changed(int net) {
    for (int k = d_.fanout_start[net]; k < d_.fanout_start[net + 1]; k++) {
        int i = d_.fanout[k];
        if (d_.eager[i]) {
            if (!queued_[i]) {
                queued_[i] = 1;
                int l = d_.level[i];
                queue_[l].push_back(i);
                if (l < queue_min_) queue_min_ = l;
            }
        } else if (!dirty_[i]) {
            mark_dirty(i);
        }
    }
    for (int k = d_.timing_start[net]; k < d_.timing_start[net + 1]; k++) {
        int f = d_.timing[k];
        // a plain clock that cannot have risen in any lane only records its level
        int pin = d_.clock_pin[f];
        if (pin >= 0 && !inst_forced_[f] && !pending_mark_[f] && d_.netlist.instances[f].inputs[pin] == net &&
            !(last_clock_[f].zero & net_[net].one & active)) {
            bool other = false;
            for (int p : d_.netlist.instances[f].type->timing_pins)
                other |= p != pin && d_.netlist.instances[f].inputs[p] == net;
            if (!other) {
                last_clock_[f] = net_[net];
                continue;
            }
        }
        if (!pending_mark_[f]) {
            pending_mark_[f] = 1;
            pending_.push_back(f);
        }
    }
}

void Sim::mark_dirty(int inst) {
    stack_.clear();
    stack_.push_back(inst);
    const auto &insts = d_.netlist.instances;
    while (!stack_.empty()) {
        int i = stack_.back();
        stack_.pop_back();
        if (dirty_[i]) continue;
        dirty_[i] = 1;
        for (int o : insts[i].outputs) {
            if (o < 0) continue;
            for (int k = d_.fanout_start[o]; k < d_.fanout_start[o + 1]; k++) {
                int j = d_.fanout[k];
                if (!dirty_[j] && !d_.eager[j]) stack_.push_back(j);
            }
        }
    }
}

void Sim::pull(int net) {
    int i = d_.driver[net];
    if (i < 0 || !dirty_[i]) return;
    const Instance &inst = d_.netlist.instances[i];
    for (int in : inst.inputs)
        if (in >= 0) pull(in);
    Val vars[64];
    read_inputs(i, vars);
    for (size_t o = 0; o < inst.outputs.size(); o++) {
        int n = inst.outputs[o];
        if (n >= 0) net_[n] = apply_net_force(n, evaluate(inst.type->output_functions[o], vars));
    }
    dirty_[i] = 0;
}

Val Sim::observe(int net) {
    pull(net);
    return net_[net];
}

void Sim::evaluate_all() {
    for (int i : d_.comb_order)
        if (dirty_[i])
            for (int o : d_.netlist.instances[i].outputs)
                if (o >= 0) {
                    pull(o);
                    break;
                }
}

void Sim::drive(int net, Val v) { write(net, v); }

void Sim::eval_comb(int inst) {
    Val vars[64];
    read_inputs(inst, vars);
    const Instance &in = d_.netlist.instances[inst];
    for (size_t o = 0; o < in.outputs.size(); o++)
        if (in.outputs[o] >= 0) write(in.outputs[o], evaluate(in.type->output_functions[o], vars));
}

void Sim::eval_level(int inst) {
    Val vars[64];
    read_inputs(inst, vars);
    const Instance &in = d_.netlist.instances[inst];
    const CellType &t = *in.type;
    int ni = t.inputs.size(), ns = t.states.size(), off = d_.state_offset[inst];
    std::vector<Val> next(ns);
    if (t.gate_clock >= 0) {
        // clock-gating latch: its enable is sampled where the clock rises, pulled on demand
        Val clock = vars[t.gate_clock], old = last_clock_[inst];
        last_clock_[inst] = clock;
        uint64_t rise = v_known0(old) & v_known1(clock);
        uint64_t maybe = old.zero & clock.one & ~rise & active;
        next[0] = vars[ni];
        if (rise | maybe) {
            Val open = sample(inst, t.gate_open, rise | maybe, vars);
            next[0] = v_select(next[0], open, rise);
            next[0] = v_select(next[0], v_merge(next[0], open), maybe);
        }
    } else if (t.has_statetable) {
        int k = t.table_inputs.size();
        for (auto &v : next) v = {0, 0};
        for (int ci = 0; ci < (1 << k); ci++) {
            uint64_t in_mask = ALL;
            for (int b = 0; b < k; b++) {
                const Val &v = vars[t.table_inputs[b]];
                in_mask &= (ci >> b) & 1 ? v.one : v.zero;
            }
            if (!in_mask) continue;
            for (int cs = 0; cs < (1 << ns); cs++) {
                uint64_t mask = in_mask;
                for (int b = 0; b < ns; b++) {
                    const Val &v = vars[ni + b];
                    mask &= (cs >> b) & 1 ? v.one : v.zero;
                }
                if (!mask) continue;
                int row = -1;
                for (size_t r = 0; r < t.table_rows_in.size() && row < 0; r++) {
                    bool ok = true;
                    for (int b = 0; b < k && ok; b++) {
                        char c = t.table_rows_in[r][b];
                        ok = c == '-' || (c == 'H') == bool((ci >> b) & 1);
                    }
                    for (int b = 0; b < ns && ok; b++) {
                        char c = t.table_rows_state[r][b];
                        ok = c == '-' || (c == 'H') == bool((cs >> b) & 1);
                    }
                    if (ok) row = r;
                }
                for (int s = 0; s < ns; s++) {
                    char c = row < 0 ? '-' : t.table_rows_next[row][s];
                    if (c == 'N') c = (cs >> s) & 1 ? 'H' : 'L';
                    if (c != 'H') next[s].zero |= mask;
                    if (c != 'L') next[s].one |= mask;
                }
            }
        }
    } else {
        Val en = evaluate(t.enable, vars), data = evaluate(t.data_in, vars), q = vars[ni];
        Val iq{(en.one & data.zero) | (en.zero & q.zero), (en.one & data.one) | (en.zero & q.one)};
        if (!t.clear.empty()) {
            Val c = evaluate(t.clear, vars);
            iq = v_select(iq, val_0(), v_known1(c));
            iq = v_select(iq, v_merge(iq, val_0()), v_unknown(c));
        }
        if (!t.preset.empty()) {
            Val p = evaluate(t.preset, vars);
            iq = v_select(iq, val_1(), v_known1(p));
            iq = v_select(iq, v_merge(iq, val_1()), v_unknown(p));
        }
        next[0] = iq;
        if (ns > 1) next[1] = v_not(iq);
    }
    for (int s = 0; s < ns; s++) {
        state_[off + s] = next[s];
        vars[ni + s] = next[s];
    }
    for (size_t o = 0; o < in.outputs.size(); o++)
        if (in.outputs[o] >= 0) write(in.outputs[o], evaluate(t.output_functions[o], vars));
}

// A sequential cell's data function at a clock edge. An input whose cone waits
// for evaluation is pulled only where it can change the result, so the
// functional data input is left alone while scan enable selects the scan input.
Val Sim::sample(int inst, const Function &f, uint64_t lanes, Val *vars) {
    lanes &= active;
    if (!read_known_inputs(inst, vars)) return evaluate(f, vars);
    const Instance &in = d_.netlist.instances[inst];
    Val r = evaluate(f, vars);
    if (!(v_unknown(r) & lanes)) return r;
    bool pulled = false;
    for (int p : f.support) {
        if (p >= (int)in.inputs.size()) continue;
        int net = in.inputs[p];
        if (net < 0 || d_.driver[net] < 0 || !dirty_[d_.driver[net]]) continue;
        if (!(f.depends(vars, p) & lanes)) continue;
        pull(net);
        pulled = true;
    }
    if (!pulled) return r;
    read_known_inputs(inst, vars);
    return evaluate(f, vars);
}

void Sim::update_flops() {
    struct Update {
        int inst;
        Val q, qn;
    };
    std::vector<Update> updates;
    updates.reserve(pending_.size());
    const auto &insts = d_.netlist.instances;
    Val vars[64];
    for (int f : pending_) {
        pending_mark_[f] = 0;
        const Instance &in = insts[f];
        const CellType &t = *in.type;
        int ni = t.inputs.size();
        read_inputs(f, vars);
        Val clock = evaluate(t.clocked_on, vars);
        Val old = last_clock_[f];
        uint64_t rise = v_known0(old) & v_known1(clock);
        uint64_t maybe = old.zero & clock.one & ~rise;
        Val q = vars[ni];
        Val nq = q;
        if (rise | maybe) {
            Val next = sample(f, t.next_state, rise | maybe, vars);
            nq = v_select(nq, next, rise);
            nq = v_select(nq, v_merge(q, next), maybe);
        }
        uint64_t both = 0;
        if (!t.clear.empty()) {
            Val c = evaluate(t.clear, vars);
            nq = v_select(nq, val_0(), v_known1(c));
            nq = v_select(nq, v_merge(nq, val_0()), v_unknown(c));
            if (!t.preset.empty()) both = v_known1(c) & v_known1(evaluate(t.preset, vars));
        }
        if (!t.preset.empty()) {
            Val p = evaluate(t.preset, vars);
            nq = v_select(nq, val_1(), v_known1(p));
            nq = v_select(nq, v_merge(nq, val_1()), v_unknown(p));
        }
        Val nqn = v_not(nq);
        if (both) {
            auto code = [](char c) { return c == 'L' ? val_0() : c == 'H' ? val_1() : val_x(); };
            nq = v_select(nq, code(t.clear_preset_1), both);
            nqn = v_select(nqn, code(t.clear_preset_2), both);
        }
        last_clock_[f] = clock;
        updates.push_back({f, nq, nqn});
    }
    pending_.clear();

    for (auto &u : updates) {
        const Instance &in = insts[u.inst];
        const CellType &t = *in.type;
        int ni = t.inputs.size(), off = d_.state_offset[u.inst];
        Val q = state_[off];
        uint64_t diff = (q.zero ^ u.q.zero) | (q.one ^ u.q.one);
        if (!diff) continue;
        if (count_changes) {
            int g = d_.flop_group[u.inst];
            group_changes[g < 0 ? 4 : g].add(diff);
            all_changes.add(diff);
        }
        changed_flops++;
        state_[off] = u.q;
        if (t.states.size() > 1) state_[off + 1] = u.qn;
        for (size_t s = 0; s < t.states.size(); s++) vars[ni + s] = state_[off + s];
        for (size_t o = 0; o < in.outputs.size(); o++)
            if (in.outputs[o] >= 0) write(in.outputs[o], evaluate(t.output_functions[o], vars));
    }
}

void Sim::propagate() {
    while (queue_min_ <= d_.levels) {
        auto &bucket = queue_[queue_min_];
        if (bucket.empty()) {
            queue_min_++;
            continue;
        }
        for (size_t k = 0; k < bucket.size(); k++) {
            int i = bucket[k];
            queued_[i] = 0;
            if (d_.netlist.instances[i].type->kind == CellType::LEVEL)
                eval_level(i);
            else
                eval_comb(i);
        }
        bucket.clear();
    }
}

void Sim::settle() {
    for (int round = 0;; round++) {
        if (round > 10000) throw Error("simulation does not settle (oscillation)");
        propagate();
        if (pending_.empty()) return;
        update_flops();
    }
}

}  // namespace patsim
