// Model building, clock and chain tracing, structural fault classes
#include "circuit.h"

#include <algorithm>
#include <functional>
#include <numeric>
#include <set>

const char *class_name(FaultClass c) {
    static const char *names[] = {"--", "DT", "DI", "TI", "BL", "UU", "RE", "AU", "SU", "UD"};
    return names[c];
}

Word Program::run(const Word *inputs) const {
    Word stack[32];
    int top = 0;
    for (auto &[op, arg] : ops) {
        switch (op) {
        case Input: stack[top++] = inputs[arg]; break;
        case Zero: stack[top++] = word_of(0); break;
        case One: stack[top++] = word_of(1); break;
        case Not: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
        case And: {
            Word b = stack[--top], &a = stack[top - 1];
            a.one &= b.one;
            a.zero |= b.zero;
            break;
        }
        case Or: {
            Word b = stack[--top], &a = stack[top - 1];
            a.one |= b.one;
            a.zero &= b.zero;
            break;
        }
        case Xor: {
            Word b = stack[--top], &a = stack[top - 1];
            Word r;
            r.one = (a.one & b.zero) | (a.zero & b.one);
            r.zero = (a.one & b.one) | (a.zero & b.zero);
            a = r;
            break;
        }
        }
    }
    return stack[0];
}

namespace {

const std::string data_selected = "chain_test:scan_select";

void compile(const Expr &expr, Program &program) {
    switch (expr.kind) {
    case Expr::Const0: program.ops.push_back({Program::Zero, 0}); break;
    case Expr::Const1: program.ops.push_back({Program::One, 0}); break;
    case Expr::Var: program.ops.push_back({Program::Input, (uint8_t)expr.var}); break;
    case Expr::Not:
        compile(*expr.left, program);
        program.ops.push_back({Program::Not, 0});
        break;
    default:
        compile(*expr.left, program);
        compile(*expr.right, program);
        program.ops.push_back({expr.kind == Expr::And ? Program::And : expr.kind == Expr::Or ? Program::Or : Program::Xor, 0});
    }
}

void set_function(Node &node, const std::string &function, const std::vector<std::string> &names, const std::string &where) {
    if (names.size() > 6)
        throw Fatal(where + ": more than six inputs are not handled");
    auto expr = parse_expression(function, names);
    compile(*expr, node.program);
    node.truth = 0;
    for (uint32_t row = 0; row < (1u << names.size()); row++)
        if (evaluate_expression(*expr, row))
            node.truth |= 1ull << row;
}

} // namespace

int Circuit::net(const std::string &name) {
    auto it = net_index.find(name);
    if (it != net_index.end())
        return it->second;
    int id = (int)nets.size();
    nets.emplace_back();
    nets.back().name = name;
    net_index[name] = id;
    if (name == "1'b0")
        nets.back().source = SourceKind::Constant0;
    if (name == "1'b1")
        nets.back().source = SourceKind::Constant1;
    return id;
}

std::string Circuit::site_name(int site) const {
    const Site &s = sites[site];
    return netlist.instances[s.instance].name + " " + cell_of(s.instance).pins[s.pin].name;
}

std::string Circuit::unit_of(int instance) const {
    const std::string &name = netlist.instances[instance].name;
    std::vector<std::string> levels;
    size_t start = 0;
    int depth = 0;
    for (size_t i = 0; i < name.size(); i++) {
        if (name[i] == '[')
            depth++;
        else if (name[i] == ']')
            depth--;
        else if (name[i] == '.' && depth == 0) {
            levels.push_back(name.substr(start, i - start));
            start = i + 1;
        }
    }
    if (levels.size() >= 2)
        return levels[0] + "." + levels[1];
    return cell_of(instance).is_pad ? "pads" : "top";
}

std::vector<int> propagate_constants(const Circuit &circuit, const std::map<int, int> &fixed, bool) {
    std::vector<Word> value(circuit.nets.size(), word_of(2));
    for (size_t n = 0; n < circuit.nets.size(); n++) {
        if (circuit.nets[n].source == SourceKind::Constant0)
            value[n] = word_of(0);
        if (circuit.nets[n].source == SourceKind::Constant1)
            value[n] = word_of(1);
    }
    for (auto &[n, v] : fixed)
        value[n] = word_of(v);
    Word inputs[8];
    for (int id : circuit.order) {
        const Node &node = circuit.nodes[id];
        if (fixed.count(node.output))
            continue;
        for (size_t i = 0; i < node.inputs.size(); i++)
            inputs[i] = value[node.inputs[i]];
        value[node.output] = node.program.run(inputs);
    }
    std::vector<int> result(circuit.nets.size());
    for (size_t n = 0; n < value.size(); n++) {
        bool one = value[n].one & 1, zero = value[n].zero & 1;
        result[n] = one && zero ? 2 : one ? 1 : 0;
    }
    return result;
}

bool pass_through(const Circuit &circuit, const Node &node, int slot, const std::vector<int> &constant, bool &inverted) {
    if (node.role != Node::Plain)
        return false;
    int count = (int)node.inputs.size();
    std::vector<int> free_slots;
    uint32_t base = 0;
    for (int i = 0; i < count; i++) {
        if (i == slot)
            continue;
        int c = constant[node.inputs[i]];
        if (c == 2)
            free_slots.push_back(i);
        else if (c == 1)
            base |= 1u << i;
    }
    bool same = true, opposite = true;
    for (uint32_t combo = 0; combo < (1u << free_slots.size()); combo++) {
        uint32_t row = base;
        for (size_t j = 0; j < free_slots.size(); j++)
            if ((combo >> j) & 1)
                row |= 1u << free_slots[j];
        for (int x = 0; x < 2; x++) {
            uint32_t r = x ? row | (1u << slot) : row;
            int out = (node.truth >> r) & 1;
            if (out != x)
                same = false;
            if (out == x)
                opposite = false;
        }
    }
    inverted = opposite;
    return same || opposite;
}

namespace {

void levelize(Circuit &circuit) {
    std::vector<int> pending(circuit.nodes.size());
    std::vector<int> ready;
    for (size_t id = 0; id < circuit.nodes.size(); id++) {
        auto &node = circuit.nodes[id];
        int count = 0;
        for (int n : node.inputs)
            if (circuit.nets[n].driver >= 0)
                count++;
        pending[id] = count;
        if (!count)
            ready.push_back((int)id);
    }
    for (auto &net : circuit.nets)
        net.level = 0;
    circuit.order.clear();
    size_t head = 0;
    while (head < ready.size()) {
        int id = ready[head++];
        auto &node = circuit.nodes[id];
        int level = 0;
        for (int n : node.inputs)
            level = std::max(level, circuit.nets[n].level);
        node.level = level + 1;
        circuit.nets[node.output].level = node.level;
        circuit.order.push_back(id);
        for (auto &[sink, slot] : circuit.nets[node.output].sinks)
            if (--pending[sink] == 0)
                ready.push_back(sink);
    }
    if (circuit.order.size() != circuit.nodes.size()) {
        for (size_t id = 0; id < circuit.nodes.size(); id++)
            if (pending[id] > 0 && circuit.nodes[id].instance >= 0)
                throw Fatal("combinational loop through " + circuit.netlist.instances[circuit.nodes[id].instance].name);
        throw Fatal("combinational loop");
    }
    std::stable_sort(circuit.order.begin(), circuit.order.end(),
                     [&](int a, int b) { return circuit.nodes[a].level < circuit.nodes[b].level; });
    circuit.levels = 0;
    for (auto &node : circuit.nodes)
        circuit.levels = std::max(circuit.levels, node.level + 1);
}

int add_node(Circuit &circuit, Node node) {
    int id = (int)circuit.nodes.size();
    for (size_t slot = 0; slot < node.inputs.size(); slot++) {
        circuit.nets[node.inputs[slot]].sinks.push_back({id, (int)slot});
        if (node.input_sites[slot] >= 0)
            circuit.sites[node.input_sites[slot]].uses.push_back({id, (int)slot});
    }
    auto &out = circuit.nets[node.output];
    if (out.driver >= 0 || out.source != SourceKind::None)
        throw Fatal("net " + out.name + " has more than one driver");
    out.driver = id;
    out.driver_site = node.output_site;
    circuit.nodes.push_back(std::move(node));
    return id;
}

struct DiMarker {
    Circuit &circuit;

    void mark(int site, int value, const std::string &reason, FaultClass cls = DI) {
        if (site < 0)
            return;
        auto &fault = circuit.faults[site * 2 + value];
        if (fault.cls == Unclassified) {
            fault.cls = cls;
            fault.reason = reason;
            fault.pattern = cls == DT ? 0 : -1;
        }
    }

    void both(int site, const std::string &reason) {
        mark(site, 0, reason);
        mark(site, 1, reason);
    }

    // Stems back through buffers, inverters and selected muxes that force the net to value
    void back(int net, int value, const std::string &reason, FaultClass cls = DI) {
        for (int guard = 0; guard < 10000; guard++) {
            const Net &n = circuit.nets[net];
            mark(n.driver_site, value, reason, cls);
            if (n.driver < 0)
                return;
            const Node &node = circuit.nodes[n.driver];
            int through = -1;
            bool inverted = false;
            for (size_t slot = 0; slot < node.inputs.size() && through < 0; slot++)
                if (pass_through(circuit, node, (int)slot, circuit.shift_constant, inverted))
                    through = (int)slot;
            if (through < 0)
                return;
            value ^= inverted;
            mark(node.input_sites[through], value, reason, cls);
            net = node.inputs[through];
        }
    }

    // Path node and the side inputs whose stuck value breaks it
    void path(int node_id, int slot, const std::vector<int> &constant, const std::string &reason) {
        const Node &node = circuit.nodes[node_id];
        both(node.input_sites[slot], reason);
        both(node.output_site, reason);
        bool inverted;
        pass_through(circuit, node, slot, constant, inverted);
        for (size_t side = 0; side < node.inputs.size(); side++) {
            if ((int)side == slot)
                continue;
            int c = constant[node.inputs[side]];
            if (c == 2)
                continue;
            std::vector<int> changed = constant;
            changed[node.inputs[side]] = !c;
            bool inverted_after;
            bool still = pass_through(circuit, node, slot, changed, inverted_after);
            if (!still || inverted_after != inverted) {
                // A side input that hands the path to another data input
                // (a mux select) fails the flush only where that data differs.
                // A clock path stays implied by list, since the chain test
                // simulation follows the shifted data, not the clocks.
                bool other_data = false;
                for (size_t other = 0; other < node.inputs.size() && reason != "chain_test:clock"; other++) {
                    bool other_inverted;
                    if ((int)other != slot && other != side && changed[node.inputs[other]] == 2 &&
                        pass_through(circuit, node, (int)other, changed, other_inverted))
                        other_data = true;
                }
                const std::string &why = other_data ? data_selected : reason;
                mark(node.input_sites[side], !c, why);
                back(node.inputs[side], !c, why);
            }
        }
    }
};

} // namespace

void build_circuit(Circuit &circuit, const Options &options) {
    auto &netlist = circuit.netlist;
    for (auto &[name, value] : options.constants)
        circuit.constants[name] = value;
    circuit.scan_enable = options.scan_enable;

    // Ports
    std::set<std::string> port_names;
    for (auto &port : netlist.ports) {
        int n = circuit.net(port.name);
        auto &net = circuit.nets[n];
        net.port = true;
        port_names.insert(port.name);
        if (port.output) {
            net.output_port = true;
            net.observe = -2;
            circuit.outputs.push_back(n);
        } else {
            net.source = SourceKind::PrimaryInput;
            circuit.inputs.push_back(n);
        }
    }
    for (auto &[name, value] : circuit.constants)
        if (!port_names.count(name))
            throw Fatal("test constant " + name + " is not a port of " + netlist.module);
    if (!options.reset_port.empty()) {
        if (!circuit.constants.count(options.reset_port) || circuit.constants.at(options.reset_port) != 1)
            throw Fatal("reset port " + options.reset_port + " must be a test constant held at 1 in capture");
        circuit.reset_net = circuit.net(options.reset_port);
    }
    if (!port_names.count(circuit.scan_enable))
        throw Fatal("scan enable " + circuit.scan_enable + " is not a port");
    for (auto &clock : circuit.group_clocks)
        if (!port_names.count(clock))
            throw Fatal("scan clock " + clock + " is not a port");

    // Pin sites and connections
    circuit.instance_first_site.assign(netlist.instances.size(), -1);
    std::vector<std::vector<int>> pin_net(netlist.instances.size());
    int floating = 0;
    for (size_t i = 0; i < netlist.instances.size(); i++) {
        auto &instance = netlist.instances[i];
        auto found = circuit.library.find(instance.cell);
        if (found == circuit.library.end())
            throw Fatal("cell " + instance.cell + " of " + instance.name + " is in no Liberty file read");
        const CellDef &cell = found->second;
        if (!cell.unsupported.empty())
            throw Fatal(instance.name + ": cell " + cell.name + " is not handled: " + cell.unsupported);
        if (cell.kind == CellKind::Physical) {
            if (!instance.connections.empty())
                throw Fatal(instance.name + ": cell " + cell.name + " has no signal pins but has connections");
            continue;
        }
        if (cell.kind == CellKind::Latch)
            throw Fatal(instance.name + ": latch cell " + cell.name + " is not handled");
        std::vector<int> nets(cell.pins.size(), -1);
        for (auto &[pin, bits] : instance.connections) {
            std::vector<std::string> members;
            auto bus = cell.buses.find(pin);
            if (bus != cell.buses.end())
                members = bus->second;
            else if (cell.pin_index.count(pin))
                members = {pin};
            else
                throw Fatal(instance.name + ": cell " + cell.name + " has no pin " + pin);
            if (bits.empty())
                continue;
            if (bits.size() != members.size())
                throw Fatal(instance.name + ": pin " + pin + " connects " + std::to_string(bits.size()) + " bits to " +
                            std::to_string(members.size()));
            for (size_t b = 0; b < bits.size(); b++)
                nets[cell.pin_index.at(members[b])] = circuit.net(bits[b]);
        }
        circuit.instance_first_site[i] = (int)circuit.sites.size();
        for (size_t p = 0; p < cell.pins.size(); p++) {
            Site site;
            site.instance = (int)i;
            site.pin = (int)p;
            site.output = cell.pins[p].output;
            if (nets[p] < 0) {
                nets[p] = circuit.net("<unconnected " + instance.name + "/" + cell.pins[p].name + ">");
                if (!site.output) {
                    circuit.nets[nets[p]].source = SourceKind::Floating;
                    floating++;
                }
            }
            site.net = nets[p];
            if (!site.output)
                circuit.nets[nets[p]].sink_sites.push_back((int)circuit.sites.size());
            circuit.sites.push_back(site);
        }
        pin_net[i] = nets;
    }
    if (floating)
        circuit.warnings.push_back(std::to_string(floating) + " input pins are unconnected and taken as X");
    circuit.faults.assign(circuit.sites.size() * 2, Fault());

    // Logic nodes, clock gates and black boxes
    for (size_t i = 0; i < netlist.instances.size(); i++) {
        const CellDef &cell = circuit.cell_of((int)i);
        if (cell.kind == CellKind::Physical)
            continue;
        int first = circuit.instance_first_site[i];
        auto &nets = pin_net[i];
        std::vector<std::string> input_names;
        std::vector<int> input_pins;
        for (size_t p = 0; p < cell.pins.size(); p++)
            if (!cell.pins[p].output) {
                input_names.push_back(cell.pins[p].name);
                input_pins.push_back((int)p);
            }
        std::string where = netlist.instances[i].name + " (" + cell.name + ")";
        if (cell.kind == CellKind::Logic || cell.kind == CellKind::Tie) {
            for (size_t p = 0; p < cell.pins.size(); p++) {
                if (!cell.pins[p].output)
                    continue;
                Node node;
                node.instance = (int)i;
                for (int q : input_pins) {
                    node.inputs.push_back(nets[q]);
                    node.input_sites.push_back(first + q);
                }
                node.output = nets[p];
                node.output_site = first + (int)p;
                set_function(node, cell.pins[p].function, input_names, where);
                add_node(circuit, std::move(node));
            }
        } else if (cell.kind == CellKind::ClockGate) {
            for (auto name : {"CLK", "GATE", "SCE", "GCLK"})
                if (!cell.pin_index.count(name))
                    throw Fatal(where + ": clock gate without pin " + std::string(name));
            int clk = cell.pin_index.at("CLK"), gate = cell.pin_index.at("GATE"), sce = cell.pin_index.at("SCE"),
                gclk = cell.pin_index.at("GCLK");
            // The latch is transparent while CLK is low, so before the pulse it holds GATE + SCE
            Node clock;
            clock.instance = (int)i;
            clock.role = Node::GatedClock;
            clock.inputs = {nets[clk], nets[gate], nets[sce]};
            clock.input_sites = {first + clk, first + gate, first + sce};
            clock.output = nets[gclk];
            clock.output_site = first + gclk;
            set_function(clock, "CLK*(GATE+SCE)", {"CLK", "GATE", "SCE"}, where);
            add_node(circuit, std::move(clock));
            Node enable;
            enable.instance = (int)i;
            enable.role = Node::GateEnable;
            enable.inputs = {nets[gate], nets[sce]};
            enable.input_sites = {first + gate, first + sce};
            enable.output = circuit.net("<enable " + netlist.instances[i].name + ">");
            set_function(enable, "GATE+SCE", {"GATE", "SCE"}, where);
            add_node(circuit, std::move(enable));
        } else if (cell.kind == CellKind::BlackBox) {
            for (size_t p = 0; p < cell.pins.size(); p++)
                if (cell.pins[p].output) {
                    auto &net = circuit.nets[nets[p]];
                    if (net.source != SourceKind::None || net.driver >= 0)
                        throw Fatal("net " + net.name + " has more than one driver");
                    net.source = SourceKind::BlackBox;
                    net.driver_site = first + (int)p;
                    circuit.blackbox_outputs.push_back(nets[p]);
                }
        } else if (cell.kind == CellKind::Flop) {
            for (size_t p = 0; p < cell.pins.size(); p++) {
                if (!cell.pins[p].output)
                    continue;
                if (cell.pins[p].function != "IQ")
                    throw Fatal(where + ": flop output " + cell.pins[p].name + " with function " + cell.pins[p].function +
                                " is not handled");
                auto &net = circuit.nets[nets[p]];
                if (net.source != SourceKind::None || net.driver >= 0)
                    throw Fatal("net " + net.name + " has more than one driver");
                net.source = SourceKind::Flop;
                net.driver_site = first + (int)p;
                net.flop = (int)circuit.flops.size();
                Flop flop;
                flop.instance = (int)i;
                flop.q = nets[p];
                circuit.flop_index[netlist.instances[i].name] = (int)circuit.flops.size();
                circuit.flops.push_back(flop);
            }
        }
    }
    levelize(circuit);

    // Constants of capture (simulation), of the classes (scan clocks pulse), of shift and of the whole test.
    // The reset port is high in capture and shift but pulses in the reset patterns, so no class rests on it.
    std::map<int, int> capture, classes, shift, whole;
    for (auto &[name, value] : circuit.constants) {
        int n = circuit.net_index.at(name);
        capture[n] = value;
        shift[n] = value;
        if (n == circuit.reset_net)
            continue;
        classes[n] = value;
        whole[n] = value;
    }
    capture[circuit.net_index.at(circuit.scan_enable)] = 0;
    classes[circuit.net_index.at(circuit.scan_enable)] = 0;
    shift[circuit.net_index.at(circuit.scan_enable)] = 1;
    for (auto &clock : circuit.group_clocks) {
        capture[circuit.net_index.at(clock)] = 0;
        classes.erase(circuit.net_index.at(clock));
        shift.erase(circuit.net_index.at(clock));
    }
    circuit.capture_constant = propagate_constants(circuit, capture);
    circuit.class_constant = propagate_constants(circuit, classes);
    circuit.shift_constant = propagate_constants(circuit, shift);
    circuit.whole_constant = propagate_constants(circuit, whole);

    DiMarker marker{circuit};

    // Clock of every flop, back to its scan clock port
    std::map<int, int> clock_group;
    for (size_t g = 0; g < circuit.group_clocks.size(); g++)
        clock_group[circuit.net_index.at(circuit.group_clocks[g])] = (int)g;
    std::map<std::vector<int>, int> enable_nets;
    for (auto &flop : circuit.flops) {
        const CellDef &cell = circuit.cell_of(flop.instance);
        int first = circuit.instance_first_site[flop.instance];
        std::string name = netlist.instances[flop.instance].name;
        if (!cell.pin_index.count(cell.clocked_on))
            throw Fatal(name + ": clock expression '" + cell.clocked_on + "' is not a single pin");
        int clock_site = first + cell.pin_index.at(cell.clocked_on);
        marker.both(clock_site, "chain_test:clock");
        int net = circuit.sites[clock_site].net;
        bool inverted = false;
        for (int guard = 0;; guard++) {
            if (guard > 10000)
                throw Fatal(name + ": clock path does not end");
            auto found = clock_group.find(net);
            if (found != clock_group.end()) {
                flop.group = found->second;
                break;
            }
            const Net &n = circuit.nets[net];
            if (n.driver < 0)
                throw Fatal(name + ": clock comes from " + n.name + ", not from a scan clock");
            const Node &node = circuit.nodes[n.driver];
            std::string cell_name = circuit.cell_of(node.instance).name;
            if (node.role == Node::GatedClock) {
                flop.clock_gates.push_back(node.instance);
                marker.both(node.input_sites[0], "chain_test:clock");
                marker.both(node.output_site, "chain_test:clock");
                marker.mark(node.input_sites[2], 0, "chain_test:scan_enable");
                marker.back(node.inputs[2], 0, "chain_test:scan_enable");
                net = node.inputs[0];
                continue;
            }
            int through = -1;
            bool slot_inverted = false;
            for (size_t slot = 0; slot < node.inputs.size() && through < 0; slot++)
                if (circuit.class_constant[node.inputs[slot]] == 2 &&
                    pass_through(circuit, node, (int)slot, circuit.class_constant, slot_inverted))
                    through = (int)slot;
            if (through < 0)
                throw Fatal(name + ": clock passes " + netlist.instances[node.instance].name + " (" + cell_name +
                            "), which in test mode is no buffer, inverter, selected mux or clock gate");
            inverted ^= slot_inverted;
            marker.path(n.driver, through, circuit.class_constant, "chain_test:clock");
            net = node.inputs[through];
        }
        flop.inverted_clock = inverted;
        if (inverted) {
            flop.observed = false;
            circuit.warnings.push_back(name + " captures on the falling edge of " + circuit.group_clocks[flop.group] +
                                       "; its capture is masked");
        }
    }

    // Observation node of each flop: the D-side next state, the clock gates' enable and the async clear
    for (size_t f = 0; f < circuit.flops.size(); f++) {
        auto &flop = circuit.flops[f];
        const CellDef &cell = circuit.cell_of(flop.instance);
        int first = circuit.instance_first_site[flop.instance];
        int enable = -1;
        if (flop.clock_gates.empty()) {
            enable = circuit.net("1'b1");
        } else if (flop.clock_gates.size() == 1) {
            enable = circuit.net("<enable " + netlist.instances[flop.clock_gates[0]].name + ">");
        } else {
            auto found = enable_nets.find(flop.clock_gates);
            if (found != enable_nets.end()) {
                enable = found->second;
            } else {
                Node both;
                both.role = Node::Conjunction;
                std::string function, names_joined;
                std::vector<std::string> names;
                for (size_t g = 0; g < flop.clock_gates.size(); g++) {
                    both.inputs.push_back(circuit.net("<enable " + netlist.instances[flop.clock_gates[g]].name + ">"));
                    both.input_sites.push_back(-1);
                    names.push_back("E" + std::to_string(g));
                    function += (g ? "*" : "") + names.back();
                    names_joined += netlist.instances[flop.clock_gates[g]].name + "+";
                }
                both.output = circuit.net("<enable " + names_joined + ">");
                set_function(both, function, names, names_joined);
                enable = both.output;
                add_node(circuit, std::move(both));
                enable_nets[flop.clock_gates] = enable;
            }
        }
        Node node;
        node.instance = flop.instance;
        node.role = Node::Observation;
        node.flop = (int)f;
        std::vector<std::string> names;
        for (size_t p = 0; p < cell.pins.size(); p++) {
            if (cell.pins[p].output || cell.pins[p].name == cell.clocked_on)
                continue;
            names.push_back(cell.pins[p].name);
            node.inputs.push_back(pin_net[flop.instance][p]);
            node.input_sites.push_back(first + (int)p);
        }
        names.push_back("EN");
        node.inputs.push_back(enable);
        node.input_sites.push_back(-1);
        names.push_back("IQ");
        node.inputs.push_back(flop.q);
        node.input_sites.push_back(-1);
        std::string held = "((EN*(" + cell.next_state + "))+(!EN*IQ))";
        if (!cell.preset.empty())
            held = "((" + cell.preset + ")+" + held + ")";
        if (!cell.clear.empty())
            held = "(!(" + cell.clear + ")*" + held + ")";
        node.output = circuit.net("<capture " + netlist.instances[flop.instance].name + ">");
        set_function(node, held, names, netlist.instances[flop.instance].name);
        circuit.nets[node.output].observe = flop.observed ? flop.group : -1;
        flop.node = add_node(circuit, std::move(node));

        // Value after a reset pulse: no clock edge, so a register keeps its loaded value unless cleared.
        // The loaded value sits on its own net because the reset frame simulates with every Q unknown.
        if (circuit.reset_net < 0 || (cell.clear.empty() && cell.preset.empty()))
            continue;
        flop.has_clear = true;
        flop.loaded = circuit.net("<loaded " + netlist.instances[flop.instance].name + ">");
        Node reset;
        reset.instance = flop.instance;
        reset.role = Node::ResetObservation;
        reset.flop = (int)f;
        std::vector<std::string> reset_names;
        for (size_t p = 0; p < cell.pins.size(); p++) {
            if (cell.pins[p].output || cell.pins[p].name == cell.clocked_on)
                continue;
            std::string pin = cell.pins[p].name;
            if (cell.clear.find(pin) == std::string::npos && cell.preset.find(pin) == std::string::npos)
                continue;
            reset_names.push_back(pin);
            reset.inputs.push_back(pin_net[flop.instance][p]);
            reset.input_sites.push_back(first + (int)p);
        }
        reset_names.push_back("IQ");
        reset.inputs.push_back(flop.loaded);
        reset.input_sites.push_back(-1);
        std::string after = "IQ";
        if (!cell.preset.empty())
            after = "((" + cell.preset + ")+IQ)";
        if (!cell.clear.empty())
            after = "(!(" + cell.clear + ")*" + after + ")";
        reset.output = circuit.net("<reset " + netlist.instances[flop.instance].name + ">");
        set_function(reset, after, reset_names, netlist.instances[flop.instance].name);
        circuit.nets[reset.output].observe = -3;
        flop.reset_node = add_node(circuit, std::move(reset));
    }
    levelize(circuit);
    circuit.capture_constant = propagate_constants(circuit, capture);
    circuit.class_constant = propagate_constants(circuit, classes);
    circuit.shift_constant = propagate_constants(circuit, shift);
    circuit.whole_constant = propagate_constants(circuit, whole);

    // Every clear pin must follow the reset port in test mode, so that a reset pulse clears every register
    if (circuit.reset_net >= 0) {
        auto with_reset = [&](int value) {
            std::map<int, int> fixed = classes;
            for (auto &clock : circuit.group_clocks)
                fixed[circuit.net_index.at(clock)] = 0;
            fixed[circuit.reset_net] = value;
            return propagate_constants(circuit, fixed);
        };
        auto low = with_reset(0), high = with_reset(1);
        for (auto &flop : circuit.flops) {
            const CellDef &cell = circuit.cell_of(flop.instance);
            if (cell.clear.empty())
                continue;
            std::vector<std::string> names;
            std::vector<int> nets;
            for (size_t p = 0; p < cell.pins.size(); p++)
                if (!cell.pins[p].output) {
                    names.push_back(cell.pins[p].name);
                    nets.push_back(pin_net[flop.instance][p]);
                }
            auto expr = parse_expression(cell.clear, names);
            for (size_t k = 0; k < names.size(); k++) {
                if (cell.clear.find(names[k]) == std::string::npos)
                    continue;
                circuit.clear_pins++;
                int net_id = nets[k];
                // A register without a reset has its clear pin tied off
                if (low[net_id] != 2 && low[net_id] == high[net_id] &&
                    !evaluate_expression(*expr, (uint32_t)low[net_id] << k)) {
                    circuit.clear_pins_tied++;
                    continue;
                }
                bool follows = low[net_id] != 2 && high[net_id] != 2;
                if (follows) {
                    uint32_t row_low = (uint32_t)low[net_id] << k, row_high = (uint32_t)high[net_id] << k;
                    follows = evaluate_expression(*expr, row_low) && !evaluate_expression(*expr, row_high);
                }
                if (!follows)
                    circuit.clear_exceptions.push_back(netlist.instances[flop.instance].name + " " + names[k] + " (" +
                                                       circuit.nets[net_id].name + ")");
            }
        }
    }

    // Scan chains, traced from each scan-in port under the shift constants
    for (auto &chain : circuit.chains) {
        auto resolve = [&](const std::string &text) {
            size_t slash = text.rfind('/');
            if (slash == std::string::npos)
                throw Fatal("chain " + std::to_string(chain.index) + ": cannot read pin " + text);
            std::string inst = unescape(text.substr(0, slash)), pin = text.substr(slash + 1);
            for (size_t i = 0; i < netlist.instances.size(); i++)
                if (netlist.instances[i].name == inst) {
                    const CellDef &cell = circuit.cell_of((int)i);
                    if (!cell.pin_index.count(pin))
                        break;
                    return circuit.instance_first_site[i] + cell.pin_index.at(pin);
                }
            throw Fatal("chain " + std::to_string(chain.index) + ": no pin " + text + " in the netlist");
        };
        int in_site = resolve(chain.scan_in_port), out_site = resolve(chain.scan_out_port);

        int net = circuit.sites[in_site].net;
        for (int guard = 0; !circuit.nets[net].port; guard++) {
            const Net &n = circuit.nets[net];
            bool inverted;
            if (n.driver < 0 || guard > 1000 || circuit.nodes[n.driver].inputs.size() != 1 ||
                !pass_through(circuit, circuit.nodes[n.driver], 0, circuit.shift_constant, inverted))
                throw Fatal("chain " + std::to_string(chain.index) + ": scan-in " + chain.scan_in_port + " does not come from a port");
            net = circuit.nodes[n.driver].inputs[0];
        }
        chain.scan_in_port = circuit.nets[net].name;
        int out_net = circuit.sites[out_site].net;
        std::string scan_out;
        {
            int at = out_net;
            std::vector<int> found_ports;
            std::function<void(int)> walk = [&](int n) {
                if (circuit.nets[n].output_port)
                    found_ports.push_back(n);
                for (auto &[sink, slot] : circuit.nets[n].sinks) {
                    bool inverted;
                    if (pass_through(circuit, circuit.nodes[sink], slot, circuit.shift_constant, inverted))
                        walk(circuit.nodes[sink].output);
                }
            };
            for (auto &[sink, slot] : circuit.nets[at].sinks)
                if (circuit.nodes[sink].input_sites[slot] == out_site)
                    walk(circuit.nodes[sink].output);
            if (found_ports.size() != 1)
                throw Fatal("chain " + std::to_string(chain.index) + ": scan-out " + chain.scan_out_port + " reaches " +
                            std::to_string(found_ports.size()) + " output ports");
            scan_out = circuit.nets[found_ports[0]].name;
        }
        chain.scan_out_port = scan_out;

        // Each step ends at one scan data pin or at the scan-out port
        std::string reason = "chain_test:scan_path";
        std::vector<int> order;
        std::vector<bool> step_parity;
        int current = net;
        std::set<int> seen;
        for (;;) {
            struct End {
                int flop = -1;
                bool port = false;
                bool parity = false;
                std::vector<std::pair<int, int>> path;
            };
            std::vector<End> ends;
            std::vector<std::pair<int, int>> stack;
            std::function<void(int, bool, int)> walk = [&](int n, bool parity, int depth) {
                if (depth > 200)
                    throw Fatal("chain " + std::to_string(chain.index) + ": scan path too deep at " + circuit.nets[n].name);
                if (circuit.nets[n].name == scan_out)
                    ends.push_back({-1, true, parity, stack});
                for (auto &[sink, slot] : circuit.nets[n].sinks) {
                    const Node &node = circuit.nodes[sink];
                    if (node.role == Node::Observation) {
                        int site = node.input_sites[slot];
                        if (site >= 0 && circuit.cell_of(node.instance).pins[circuit.sites[site].pin].name == "SCD")
                            ends.push_back({node.flop, false, parity, stack});
                        continue;
                    }
                    bool inverted;
                    if (pass_through(circuit, node, slot, circuit.shift_constant, inverted)) {
                        stack.push_back({sink, slot});
                        walk(node.output, parity ^ inverted, depth + 1);
                        stack.pop_back();
                    }
                }
            };
            walk(current, false, 0);
            if (ends.size() != 1) {
                std::string from = circuit.nets[current].name;
                std::string list;
                for (auto &e : ends)
                    list += " " + (e.port ? scan_out : netlist.instances[circuit.flops[e.flop].instance].name);
                throw Fatal("chain " + std::to_string(chain.index) + ": " + from + " reaches " + std::to_string(ends.size()) +
                            " scan data pins or scan outputs in shift:" + list);
            }
            auto &end = ends[0];
            for (auto &[node, slot] : end.path)
                marker.path(node, slot, circuit.shift_constant, reason);
            step_parity.push_back(end.parity);
            if (end.port)
                break;
            if (!seen.insert(end.flop).second)
                throw Fatal("chain " + std::to_string(chain.index) + " loops at " + netlist.instances[circuit.flops[end.flop].instance].name);
            order.push_back(end.flop);
            auto &flop = circuit.flops[end.flop];
            const CellDef &cell = circuit.cell_of(flop.instance);
            int first = circuit.instance_first_site[flop.instance];
            marker.both(first + cell.pin_index.at("SCD"), reason);
            marker.both(circuit.nets[flop.q].driver_site, reason);
            int sce = first + cell.pin_index.at("SCE");
            marker.mark(sce, 0, "chain_test:scan_enable");
            marker.back(circuit.sites[sce].net, 0, "chain_test:scan_enable");
            current = flop.q;
        }
        chain.flops = order;
        bool parity = false;
        for (size_t i = 0; i < order.size(); i++) {
            parity ^= step_parity[i];
            auto &flop = circuit.flops[order[i]];
            if (flop.chain >= 0)
                throw Fatal(netlist.instances[flop.instance].name + " lies on two chains");
            flop.chain = chain.index;
            flop.position = (int)i;
            flop.parity_in = parity;
        }
        parity = false;
        for (size_t i = order.size(); i-- > 0;) {
            parity ^= step_parity[i + 1];
            circuit.flops[order[i]].parity_out = parity;
        }
    }
    for (auto &flop : circuit.flops)
        if (flop.chain < 0)
            throw Fatal(netlist.instances[flop.instance].name + " is on no scan chain");

    // A clear or preset held active keeps its flop constant through the flush, so the chain test sees it
    for (auto &flop : circuit.flops) {
        const CellDef &cell = circuit.cell_of(flop.instance);
        int first = circuit.instance_first_site[flop.instance];
        for (const std::string *expression : {&cell.clear, &cell.preset}) {
            if (expression->empty())
                continue;
            std::vector<std::string> names;
            std::vector<int> pins;
            for (size_t p = 0; p < cell.pins.size(); p++)
                if (!cell.pins[p].output) {
                    names.push_back(cell.pins[p].name);
                    pins.push_back((int)p);
                }
            auto expr = parse_expression(*expression, names);
            for (size_t k = 0; k < names.size(); k++) {
                if (expression->find(names[k]) == std::string::npos)
                    continue;
                for (int value = 0; value < 2; value++) {
                    bool always = true;
                    for (uint32_t row = 0; row < (1u << names.size()) && always; row++)
                        if ((int)((row >> k) & 1) == value && !evaluate_expression(*expr, row))
                            always = false;
                    if (!always)
                        continue;
                    int site = first + pins[k];
                    marker.mark(site, value, "chain_test:reset", DT);
                    marker.back(circuit.sites[site].net, value, "chain_test:reset", DT);
                }
            }
        }
    }

    // Pattern inputs: the free primary inputs, then every flop
    for (int n : circuit.inputs) {
        const std::string &name = circuit.nets[n].name;
        if (circuit.constants.count(name) || std::find(circuit.group_clocks.begin(), circuit.group_clocks.end(), name) != circuit.group_clocks.end())
            continue;
        if (name == circuit.scan_enable)
            continue;
        circuit.controls.push_back(n);
    }
    circuit.free_inputs = (int)circuit.controls.size();
    for (auto &flop : circuit.flops)
        circuit.controls.push_back(flop.q);
}

// UU, TI, BL and the black-box AU classes, then equivalence collapsing

void classify_structural(Circuit &circuit) {
    size_t net_count = circuit.nets.size();

    // Any path to an observation point or a clock, in any mode
    std::vector<uint8_t> reach(net_count, 0);
    for (size_t n = 0; n < net_count; n++)
        if (circuit.nets[n].output_port)
            reach[n] = 1;
    for (auto &site : circuit.sites) {
        if (site.output)
            continue;
        const CellDef &cell = circuit.cell_of(site.instance);
        if (cell.kind == CellKind::Flop || cell.kind == CellKind::BlackBox || cell.kind == CellKind::ClockGate)
            reach[site.net] = 1;
    }
    for (auto it = circuit.order.rbegin(); it != circuit.order.rend(); ++it) {
        const Node &node = circuit.nodes[*it];
        if (reach[node.output] || node.role == Node::Observation || node.role == Node::ResetObservation)
            for (int n : node.inputs)
                reach[n] = 1;
    }

    // Any path to an observation point without the constants, black boxes and clocks aside
    std::vector<uint8_t> free_observe(net_count, 0);
    for (size_t n = 0; n < net_count; n++)
        if (circuit.nets[n].output_port)
            free_observe[n] = 1;
    for (auto it = circuit.order.rbegin(); it != circuit.order.rend(); ++it) {
        const Node &node = circuit.nodes[*it];
        if (free_observe[node.output] || node.role == Node::Observation || node.role == Node::ResetObservation)
            for (int n : node.inputs)
                free_observe[n] = 1;
    }

    // Paths under the capture constants: to an observed point, or only to black boxes or masked flops
    std::vector<uint8_t> observe(net_count, 0), blackbox(net_count, 0);
    auto sensitizable = [&](const Node &node, int slot) {
        bool inverted;
        (void)inverted;
        int count = (int)node.inputs.size();
        for (uint32_t row = 0; row < (1u << count); row++) {
            bool fits = true;
            for (int i = 0; i < count && fits; i++) {
                int c = circuit.class_constant[node.inputs[i]];
                if (i != slot && c != 2 && c != (int)((row >> i) & 1))
                    fits = false;
            }
            if (!fits || (row >> slot) & 1)
                continue;
            if (((node.truth >> row) & 1) != ((node.truth >> (row | (1u << slot))) & 1))
                return true;
        }
        return false;
    };
    for (size_t n = 0; n < net_count; n++)
        if (circuit.nets[n].output_port)
            observe[n] = 1;
    for (auto &site : circuit.sites)
        if (!site.output && circuit.cell_of(site.instance).kind == CellKind::BlackBox)
            blackbox[site.net] = 1;
    std::vector<std::vector<uint8_t>> slot_observe(circuit.nodes.size()), slot_blackbox(circuit.nodes.size());
    for (auto it = circuit.order.rbegin(); it != circuit.order.rend(); ++it) {
        const Node &node = circuit.nodes[*it];
        bool out_observed = node.role == Node::Observation        ? circuit.nets[node.output].observe >= 0
                            : node.role == Node::ResetObservation ? true
                                                                  : observe[node.output];
        bool out_blackbox = node.role == Node::Observation        ? !circuit.flops[node.flop].observed
                            : node.role == Node::ResetObservation ? false
                                                                  : blackbox[node.output];
        slot_observe[*it].assign(node.inputs.size(), 0);
        slot_blackbox[*it].assign(node.inputs.size(), 0);
        for (size_t slot = 0; slot < node.inputs.size(); slot++) {
            if (!out_observed && !out_blackbox)
                continue;
            if (!sensitizable(node, (int)slot))
                continue;
            if (out_observed) {
                slot_observe[*it][slot] = 1;
                observe[node.inputs[slot]] = 1;
            }
            if (out_blackbox) {
                slot_blackbox[*it][slot] = 1;
                blackbox[node.inputs[slot]] = 1;
            }
        }
    }

    for (size_t s = 0; s < circuit.sites.size(); s++) {
        const Site &site = circuit.sites[s];
        const CellDef &cell = circuit.cell_of(site.instance);
        for (int value = 0; value < 2; value++) {
            Fault &fault = circuit.faults[s * 2 + value];
            if (fault.cls != Unclassified)
                continue;
            bool reaches, observed, behind_box, unblocked;
            if (site.output) {
                reaches = reach[site.net];
                observed = observe[site.net];
                behind_box = blackbox[site.net];
                unblocked = free_observe[site.net];
            } else {
                reaches = false;
                observed = false;
                unblocked = false;
                behind_box = cell.kind == CellKind::BlackBox;
                for (auto &[node, slot] : site.uses) {
                    const Node &n = circuit.nodes[node];
                    if (n.role == Node::Observation || n.role == Node::ResetObservation || reach[n.output])
                        reaches = true;
                    if (n.role == Node::Observation || n.role == Node::ResetObservation || free_observe[n.output])
                        unblocked = true;
                    observed |= slot_observe[node][slot];
                    behind_box |= slot_blackbox[node][slot];
                }
                if (cell.kind == CellKind::Flop || cell.kind == CellKind::BlackBox || cell.kind == CellKind::ClockGate)
                    reaches = true;
            }

            // Precedence TI, UU, BL, RE, AU; RE comes from the generator's proofs
            if (circuit.whole_constant[site.net] == value) {
                fault.cls = TI;
                bool tie = site.output && cell.kind == CellKind::Tie;
                fault.reason = tie ? "tie_cell" : "test_constant";
            } else if (!reaches) {
                fault.cls = UU;
                fault.reason = cell.kind == CellKind::InputOnly ? "input_only_cell" : site.output ? "unconnected_output" : "no_path";
            } else if (circuit.class_constant[site.net] == value && !circuit.returned[s * 2 + value]) {
                fault.cls = BL;
                fault.reason = "scan_en=0";
            } else if (observed) {
                continue;
            } else if (unblocked) {
                fault.cls = BL;
                fault.reason = "test_constants";
            } else if (behind_box) {
                fault.cls = SU;
                fault.reason = "sram_only";
                if (!site.output && cell.kind == CellKind::Flop) {
                    fault.cls = AU;
                    fault.reason = "falling_edge_capture";
                }
            } else {
                fault.cls = BL;
                fault.reason = "test_constants";
            }
        }
    }
    for (auto &flop : circuit.flops) {
        if (flop.observed)
            continue;
        int first = circuit.instance_first_site[flop.instance];
        const CellDef &cell = circuit.cell_of(flop.instance);
        for (size_t p = 0; p < cell.pins.size(); p++)
            for (int v = 0; v < 2; v++) {
                auto &fault = circuit.faults[(first + p) * 2 + v];
                if (fault.cls == SU) {
                    fault.cls = AU;
                    fault.reason = "falling_edge_capture";
                }
            }
    }

    // Scan-unobservable faults by the macro pin they lead to. From each macro
    // input pin the walk goes back through nets whose every load is a macro pin
    // and stops at the net that scan observes (the fold's tap), a tie or a clock.
    auto base_name = [](const std::string &pin) { return pin.substr(0, pin.find('[')); };
    auto memory_test_pin = [&](const CellDef &cell, const std::string &pin) {
        for (auto &[name, pins] : circuit.memory_test_pins)
            if (name == cell.name && std::find(pins.begin(), pins.end(), base_name(pin)) != pins.end())
                return true;
        return false;
    };
    auto unobservable = [&](int site) {
        return circuit.faults[site * 2].cls == SU || circuit.faults[site * 2 + 1].cls == SU;
    };
    circuit.memory_test.assign(circuit.faults.size(), 0);
    for (size_t s = 0; s < circuit.sites.size(); s++) {
        const Site &site = circuit.sites[s];
        const CellDef &cell = circuit.cell_of(site.instance);
        if (site.output || cell.kind != CellKind::BlackBox)
            continue;
        const std::string &pin = cell.pins[site.pin].name;
        const Net &net = circuit.nets[site.net];
        int tie_driver = net.driver_site >= 0 && circuit.cell_of(circuit.sites[net.driver_site].instance).kind == CellKind::Tie;
        bool tied = tie_driver || net.source == SourceKind::Constant0 || net.source == SourceKind::Constant1;
        bool march = memory_test_pin(cell, pin);
        std::string kind = march ? "memory_test" : tied ? "tied" : base_name(pin).find("CLK") != std::string::npos ? "clock" : "other";
        std::vector<int> walk{(int)s}, stack{(int)s};
        std::set<int> seen{(int)s};
        while (!stack.empty()) {
            int at = stack.back();
            stack.pop_back();
            const Net &from = circuit.nets[circuit.sites[at].net];
            int driver = from.driver_site;
            if (driver < 0 || !unobservable(driver) || !seen.insert(driver).second)
                continue;
            walk.push_back(driver);
            int instance = circuit.sites[driver].instance;
            const CellDef &driver_cell = circuit.cell_of(instance);
            for (size_t p = 0; p < driver_cell.pins.size(); p++) {
                int input = circuit.instance_first_site[instance] + (int)p;
                if (!circuit.sites[input].output && unobservable(input) && seen.insert(input).second) {
                    walk.push_back(input);
                    stack.push_back(input);
                }
            }
        }
        for (int w : walk)
            for (int v = 0; v < 2; v++) {
                Fault &fault = circuit.faults[w * 2 + v];
                if (fault.cls != SU || fault.reason != "sram_only")
                    continue;
                fault.reason = (w == (int)s ? "macro_pin_" : "to_pin_") + kind;
                circuit.memory_test[w * 2 + v] = march;
            }
    }

    // Equivalence collapsing through single-output cells and fanout-free nets
    std::vector<int> parent(circuit.faults.size());
    std::iota(parent.begin(), parent.end(), 0);
    std::function<int(int)> find = [&](int x) {
        while (parent[x] != x)
            x = parent[x] = parent[parent[x]];
        return x;
    };
    auto unite = [&](int a, int b) {
        a = find(a);
        b = find(b);
        if (a != b)
            parent[std::max(a, b)] = std::min(a, b);
    };
    for (auto &node : circuit.nodes) {
        if (node.role != Node::Plain || node.output_site < 0)
            continue;
        int count = (int)node.inputs.size();
        for (int slot = 0; slot < count; slot++) {
            int site = node.input_sites[slot];
            if (site < 0 || circuit.sites[site].uses.size() != 1)
                continue;
            for (int value = 0; value < 2; value++) {
                int seen = -1;
                bool constant = true;
                for (uint32_t row = 0; row < (1u << count) && constant; row++) {
                    if (((row >> slot) & 1) != (uint32_t)value)
                        continue;
                    int out = (node.truth >> row) & 1;
                    if (seen < 0)
                        seen = out;
                    else if (seen != out)
                        constant = false;
                }
                if (constant && seen >= 0)
                    unite(site * 2 + value, node.output_site * 2 + seen);
            }
        }
    }
    for (auto &net : circuit.nets) {
        if (net.driver_site < 0 || net.sink_sites.size() != 1 || net.output_port)
            continue;
        for (int value = 0; value < 2; value++)
            unite(net.driver_site * 2 + value, net.sink_sites[0] * 2 + value);
    }
    for (size_t f = 0; f < circuit.faults.size(); f++)
        circuit.faults[f].representative = find((int)f);
}
