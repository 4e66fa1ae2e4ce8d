// Scan enable faults in the shift frame: a SAT proof that the fault never changes what a shift edge
// loads, or a load whose last edge the fault changes whatever the load leaves open
#include "engine.h"

#include <algorithm>
#include <cadical.hpp>
#include <set>

namespace {

struct Frame {
    using Rail = std::pair<int, int>; // (may be 1, may be 0) literals
    const Circuit &circuit;
    CaDiCaL::Solver solver;
    int variables = 0, truth = 0;

    explicit Frame(const Circuit &c) : circuit(c) {
        truth = fresh();
        solver.add(truth), solver.add(0);
    }

    int fresh() { return ++variables; }

    Rail constant(int value) const {
        if (value == 2)
            return {truth, truth};
        return value ? Rail{truth, -truth} : Rail{-truth, truth};
    }

    Rail free_value() {
        int v = fresh();
        return {v, -v};
    }

    Rail encode(const Node &node, const std::vector<Rail> &in) {
        int count = (int)node.inputs.size();
        std::vector<int> ones, zeros;
        for (uint32_t row = 0; row < (1u << count); row++) {
            int term = fresh();
            for (int i = 0; i < count; i++) {
                int condition = ((row >> i) & 1) ? in[i].first : in[i].second;
                solver.add(-term), solver.add(condition), solver.add(0);
            }
            solver.add(term);
            for (int i = 0; i < count; i++)
                solver.add(-(((row >> i) & 1) ? in[i].first : in[i].second));
            solver.add(0);
            (((node.truth >> row) & 1) ? ones : zeros).push_back(term);
        }
        auto disjunction = [&](const std::vector<int> &terms) {
            if (terms.empty())
                return -truth;
            int out = fresh();
            solver.add(-out);
            for (int t : terms)
                solver.add(t);
            solver.add(0);
            for (int t : terms)
                solver.add(out), solver.add(-t), solver.add(0);
            return out;
        };
        int one = disjunction(ones);
        return {one, disjunction(zeros)};
    }

    // A literal true exactly where both rails are known and differ
    int differs(Rail a, Rail b) {
        int high = fresh(), low = fresh(), out = fresh();
        for (int l : {a.first, -a.second, b.second, -b.first})
            solver.add(-high), solver.add(l), solver.add(0);
        solver.add(high), solver.add(-a.first), solver.add(a.second), solver.add(-b.second), solver.add(b.first), solver.add(0);
        for (int l : {a.second, -a.first, b.first, -b.second})
            solver.add(-low), solver.add(l), solver.add(0);
        solver.add(low), solver.add(-a.second), solver.add(a.first), solver.add(-b.first), solver.add(b.second), solver.add(0);
        solver.add(-out), solver.add(high), solver.add(low), solver.add(0);
        solver.add(out), solver.add(-high), solver.add(0);
        solver.add(out), solver.add(-low), solver.add(0);
        return out;
    }
};

struct Cone {
    std::vector<int> nodes;        // fanout of the site, in level order
    std::vector<int> flops;        // registers whose next state it reaches
    bool output = false, clear = false;
};

Cone cone_of(const Circuit &circuit, int site_id) {
    Cone cone;
    const Site &site = circuit.sites[site_id];
    std::vector<char> seen(circuit.nodes.size(), 0);
    std::vector<int> stack;
    auto push_net = [&](int net) {
        if (circuit.nets[net].output_port)
            cone.output = true;
        for (auto &[sink, slot] : circuit.nets[net].sinks)
            if (!seen[sink]) {
                seen[sink] = 1;
                stack.push_back(sink);
            }
    };
    if (site.output)
        push_net(site.net);
    else
        for (auto &[node, slot] : site.uses)
            if (!seen[node]) {
                seen[node] = 1;
                stack.push_back(node);
            }
    while (!stack.empty()) {
        int id = stack.back();
        stack.pop_back();
        const Node &node = circuit.nodes[id];
        cone.nodes.push_back(id);
        if (node.role == Node::Observation)
            cone.flops.push_back(node.flop);
        if (node.role == Node::ResetObservation)
            cone.clear = true;
        if (node.role != Node::Observation && node.role != Node::ResetObservation)
            push_net(node.output);
    }
    std::sort(cone.nodes.begin(), cone.nodes.end(), [&](int a, int b) {
        return circuit.nodes[a].level != circuit.nodes[b].level ? circuit.nodes[a].level < circuit.nodes[b].level : a < b;
    });
    return cone;
}

// Every node that the given registers' next states read, in level order
std::vector<int> fanin_of(const Circuit &circuit, const std::vector<int> &flops) {
    std::vector<char> seen(circuit.nodes.size(), 0);
    std::vector<int> stack, nodes;
    for (int f : flops) {
        int id = circuit.flops[f].node;
        if (!seen[id]) {
            seen[id] = 1;
            stack.push_back(id);
        }
    }
    while (!stack.empty()) {
        int id = stack.back();
        stack.pop_back();
        nodes.push_back(id);
        for (int n : circuit.nodes[id].inputs) {
            int driver = circuit.nets[n].driver;
            if (driver >= 0 && !seen[driver]) {
                seen[driver] = 1;
                stack.push_back(driver);
            }
        }
    }
    std::sort(nodes.begin(), nodes.end(), [&](int a, int b) {
        return circuit.nodes[a].level != circuit.nodes[b].level ? circuit.nodes[a].level < circuit.nodes[b].level : a < b;
    });
    return nodes;
}

// Encodes the good and the faulty next state of the given registers from the leaf values, and returns
// one literal per register that is true where the two are known and differ. The faulty machine reads
// an unknown value from every register in unsettled.
template <typename Leaf>
std::vector<int> encode_edge(Frame &frame, int site_id, int stuck, const std::vector<int> &targets, Leaf leaf,
                             const std::vector<char> &unsettled) {
    const Circuit &circuit = frame.circuit;
    const Site &site = circuit.sites[site_id];
    std::vector<Frame::Rail> good(circuit.nets.size(), {0, 0}), faulty(circuit.nets.size(), {0, 0});
    std::vector<char> touched(circuit.nets.size(), 0);
    auto value = [&](std::vector<Frame::Rail> &rails, int net) {
        if (!rails[net].first) {
            if (circuit.nets[net].driver >= 0)
                throw Fatal("shift frame: net " + circuit.nets[net].name + " read before it is encoded");
            rails[net] = leaf(net);
            const Net &n = circuit.nets[net];
            if (n.source == SourceKind::Flop && unsettled[n.flop]) {
                faulty[net] = frame.constant(2);
                touched[net] = 1;
            }
        }
        return rails[net];
    };
    Frame::Rail stuck_rail = frame.constant(stuck);
    for (int id : fanin_of(circuit, targets)) {
        const Node &node = circuit.nodes[id];
        std::vector<Frame::Rail> in_good, in_faulty;
        bool any = false;
        for (size_t i = 0; i < node.inputs.size(); i++) {
            int n = node.inputs[i];
            in_good.push_back(value(good, n));
            Frame::Rail f = touched[n] ? faulty[n] : in_good.back();
            if (!site.output && node.input_sites[i] == site_id) {
                f = stuck_rail;
                any = true;
            }
            any |= touched[n];
            in_faulty.push_back(f);
        }
        good[node.output] = frame.encode(node, in_good);
        if (site.output && node.output == site.net) {
            faulty[node.output] = stuck_rail;
            touched[node.output] = 1;
        } else if (any) {
            faulty[node.output] = frame.encode(node, in_faulty);
            touched[node.output] = 1;
        }
    }
    std::vector<int> differ;
    for (int f : targets) {
        int net = circuit.nodes[circuit.flops[f].node].output;
        differ.push_back(touched[net] ? frame.differs(good[net], faulty[net]) : -frame.truth);
    }
    return differ;
}

} // namespace

ShiftOutcome shift_frame_proof(const Circuit &circuit, int site_id, int stuck, int conflicts) {
    Cone cone = cone_of(circuit, site_id);
    if (cone.output || cone.clear)
        return ShiftOutcome::Undecided;
    if (cone.flops.empty())
        return ShiftOutcome::NoEffect;
    Frame frame(circuit);
    std::vector<Frame::Rail> free_rail(circuit.nets.size(), {0, 0});
    auto leaf = [&](int net) {
        const Net &n = circuit.nets[net];
        if (n.source == SourceKind::Constant0 || n.source == SourceKind::Constant1)
            return frame.constant(n.source == SourceKind::Constant1);
        if (circuit.shift_constant[net] != 2)
            return frame.constant(circuit.shift_constant[net]);
        if (!free_rail[net].first)
            free_rail[net] = frame.free_value();
        return free_rail[net];
    };
    std::vector<int> differ = encode_edge(frame, site_id, stuck, cone.flops, leaf, std::vector<char>(circuit.flops.size(), 0));
    for (int d : differ)
        frame.solver.add(d);
    frame.solver.add(0);
    frame.solver.limit("conflicts", conflicts);
    int result = frame.solver.solve();
    return result == 20 ? ShiftOutcome::NoEffect : result == 10 ? ShiftOutcome::Effect : ShiftOutcome::Undecided;
}

bool shift_frame_pattern(const Circuit &circuit, int site_id, int stuck, const Pattern &previous, int conflicts,
                         Pattern &pattern) {
    Cone cone = cone_of(circuit, site_id);
    if (cone.output || cone.clear || cone.flops.empty())
        return false;
    std::map<std::string, int> scan_in_chain;
    for (size_t c = 0; c < circuit.chains.size(); c++)
        scan_in_chain[circuit.chains[c].scan_in_port] = (int)c;
    std::set<std::string> clocks(circuit.group_clocks.begin(), circuit.group_clocks.end());

    // The last load edge of each group that holds a register the fault reaches. Every edge of the load
    // before it may already have changed those registers and what follows them in their chains, so the
    // faulty machine takes them as unknown.
    std::set<int> groups;
    std::vector<char> unsettled(circuit.flops.size(), 0);
    for (int f : cone.flops) {
        groups.insert(circuit.flops[f].group);
        const Chain &chain = circuit.chains[circuit.flops[f].chain];
        for (size_t k = circuit.flops[f].position; k < chain.flops.size() && !unsettled[chain.flops[k]]; k++)
            unsettled[chain.flops[k]] = 1;
    }
    for (int g : groups) {
        Frame frame(circuit);
        std::vector<int> loaded(circuit.flops.size(), 0); // literal of each register's loaded value
        auto loaded_value = [&](int f) {
            if (!loaded[f])
                loaded[f] = frame.fresh();
            return Frame::Rail{loaded[f], -loaded[f]};
        };
        auto leaf = [&](int net) {
            const Net &n = circuit.nets[net];
            if (n.source == SourceKind::Constant0 || n.source == SourceKind::Constant1)
                return frame.constant(n.source == SourceKind::Constant1);
            if (circuit.shift_constant[net] != 2)
                return frame.constant(circuit.shift_constant[net]);
            if (n.source == SourceKind::Flop) {
                // Groups before g have made their last edge; the others still hold each cell's successor's
                // loaded value, and the cell next to scan-out holds what the load has not yet reached
                const Flop &flop = circuit.flops[n.flop];
                if (flop.group < g)
                    return loaded_value(n.flop);
                const Chain &chain = circuit.chains[flop.chain];
                if (flop.position + 1 >= (int)chain.flops.size())
                    return frame.constant(2);
                int next = chain.flops[flop.position + 1];
                Frame::Rail r = loaded_value(next);
                if (circuit.flops[next].parity_in != flop.parity_in)
                    std::swap(r.first, r.second);
                return r;
            }
            if (n.port) {
                auto in = scan_in_chain.find(n.name);
                if (in != scan_in_chain.end()) {
                    // Earlier groups' pins already hold the bit after the load, which is not driven
                    if (circuit.chains[in->second].group < g)
                        return frame.constant(2);
                    int first = circuit.chains[in->second].flops.front();
                    Frame::Rail r = loaded_value(first);
                    if (circuit.flops[first].parity_in)
                        std::swap(r.first, r.second);
                    return r;
                }
                if (clocks.count(n.name))
                    return frame.constant(2);
                for (int c = 0; c < circuit.free_inputs; c++)
                    if (circuit.controls[c] == net)
                        return frame.constant(previous.values[c]);
            }
            return frame.constant(2);
        };
        std::vector<int> targets;
        for (int f : cone.flops)
            if (circuit.flops[f].group == g)
                targets.push_back(f);
        std::vector<int> differ = encode_edge(frame, site_id, stuck, targets, leaf, unsettled);
        for (int d : differ)
            frame.solver.add(d);
        frame.solver.add(0);
        frame.solver.limit("conflicts", conflicts);
        if (frame.solver.solve() != 10)
            continue;

        // The care bits of the load, and a capture of another group, so that the register keeps the faulty value
        pattern = Pattern();
        pattern.values.assign(circuit.controls.size(), 2);
        for (size_t f = 0; f < circuit.flops.size(); f++)
            if (loaded[f])
                pattern.values[circuit.free_inputs + f] = frame.solver.val(loaded[f]) > 0;
        pattern.group = (g + 1) % circuit.groups;
        return true;
    }
    return false;
}

int shift_frame_other_group(const Circuit &circuit, int site_id) {
    Cone cone = cone_of(circuit, site_id);
    std::vector<char> used(circuit.groups, 0);
    for (int f : cone.flops)
        used[circuit.flops[f].group] = 1;
    for (int g = 0; g < circuit.groups; g++)
        if (!used[g])
            return g;
    return cone.flops.empty() ? 0 : (circuit.flops[cone.flops.front()].group + 1) % circuit.groups;
}
