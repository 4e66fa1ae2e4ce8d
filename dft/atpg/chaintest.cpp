// Chain test simulation of the implied faults whose detection depends on the shifted data
#include "engine.h"

#include <algorithm>
#include <chrono>
#include <fstream>
#include <mutex>
#include <set>
#include <thread>

namespace {

const char *const data_dependent = "chain_test:scan_enable";
const char *const data_selected = "chain_test:scan_select";

// Bit on a scan-in pin at shift edge t of the chain test's load (0011 repeated), unknown in the unload
int flush_bit(long t, int load_edges) {
    if (t < 1 || t > load_edges)
        return 2;
    return "0011"[(t - 1) % 4] - '0';
}

int value_of(const Word &w) {
    bool one = w.one & 1, zero = w.zero & 1;
    return one && zero ? 2 : one ? 1 : 0;
}

// Values are 0, 1, 2 for unknown, or 4 + 2 * symbol + inverted for a register's unknown start value,
// which stays one fixed value however often it is shifted or copied. XOR with 1 inverts any known value.
inline bool symbolic(int v) { return v >= 4; }
inline int symbol_of(int v) { return (v - 4) >> 1; }
inline int invert_if(int v, bool p) { return v == 2 ? 2 : v ^ (int)p; }

struct FaultRun {
    const Circuit &circuit;
    int load_edges;
    long end_edge;                      // edges before this one are simulated

    // After a reset pulse: per chain, the raw contents before the first edge and the scan-in bit of edge t
    // (index t), with the free primary inputs held at 0. Without them the chain test's flush is shifted
    // into unknown contents with unknown inputs.
    const std::vector<std::vector<int>> *start = nullptr, *stream = nullptr;
    int free_input = 2;
    // After a capture: the good machine's contents, which the strobes expect, and the inputs the capture
    // holds (per net, 2 where the pattern leaves one free)
    const std::vector<std::vector<int>> *expected_start = nullptr;
    const std::vector<int> *held = nullptr;
    // A load and its unload in one run, with a capture of this group between them: its registers are
    // unknown after the load's last edge, and every other register holds its loaded value
    int captured_group = -1;
    std::vector<std::vector<int>> final_raw;
    bool complete = false;              // final_raw holds every register the fault reaches
    std::vector<int> value;             // per net, see symbolic()
    std::vector<uint32_t> mark;
    uint32_t stamp = 0;

    std::map<std::string, int> scan_in_chain;
    std::set<std::string> clocks;

    FaultRun(const Circuit &c, int edges, long end) : circuit(c), load_edges(edges), end_edge(end) {
        value.assign(c.nets.size(), 2);
        mark.assign(std::max(c.nodes.size(), c.nets.size()), 0);
        for (size_t k = 0; k < c.chains.size(); k++)
            scan_in_chain[c.chains[k].scan_in_port] = (int)k;
        clocks.insert(c.group_clocks.begin(), c.group_clocks.end());
    }

    int scan_bit(int chain, long t) const {
        if (!stream)
            return flush_bit(t, load_edges);
        return t >= 1 && t < (long)(*stream)[chain].size() ? (*stream)[chain][t] : 2;
    }

    // Raw bit at chain position p after done edges of its group
    int raw_after(int chain, int p, long done, const std::vector<std::vector<int>> *from) const {
        long entered = done - p;
        if (entered >= 1)
            return scan_bit(chain, entered);
        return from ? (*from)[chain][p - done] : 2;
    }
    int raw_after(int chain, int p, long done) const { return raw_after(chain, p, done, start); }

    void next_stamp() {
        if (++stamp == 0) {
            std::fill(mark.begin(), mark.end(), 0);
            stamp = 1;
        }
    }

    std::vector<int> fanout(int site_id) {
        next_stamp();
        const Site &site = circuit.sites[site_id];
        std::vector<int> cone, frontier;
        auto push_net = [&](int net) {
            for (auto &[sink, slot] : circuit.nets[net].sinks)
                if (mark[sink] != stamp) {
                    mark[sink] = stamp;
                    frontier.push_back(sink);
                }
        };
        if (site.output)
            push_net(site.net);
        else
            for (auto &[node, slot] : site.uses)
                if (mark[node] != stamp) {
                    mark[node] = stamp;
                    frontier.push_back(node);
                }
        while (!frontier.empty()) {
            int id = frontier.back();
            frontier.pop_back();
            cone.push_back(id);
            push_net(circuit.nodes[id].output);
        }
        return cone;
    }

    // Nodes that drive the given nodes, in level order, and the nets without a driver that they read
    void fanin(const std::vector<int> &roots, std::vector<int> &nodes, std::vector<int> &leaves) {
        next_stamp();
        std::vector<int> stack;
        for (int r : roots)
            if (mark[r] != stamp) {
                mark[r] = stamp;
                stack.push_back(r);
            }
        std::vector<char> leaf_seen;
        while (!stack.empty()) {
            int id = stack.back();
            stack.pop_back();
            nodes.push_back(id);
            for (int n : circuit.nodes[id].inputs) {
                int driver = circuit.nets[n].driver;
                if (driver < 0) {
                    leaves.push_back(n);
                    continue;
                }
                if (mark[driver] != stamp) {
                    mark[driver] = stamp;
                    stack.push_back(driver);
                }
            }
        }
        std::sort(nodes.begin(), nodes.end(), [&](int a, int b) {
            return circuit.nodes[a].level != circuit.nodes[b].level ? circuit.nodes[a].level < circuit.nodes[b].level : a < b;
        });
        std::sort(leaves.begin(), leaves.end());
        leaves.erase(std::unique(leaves.begin(), leaves.end()), leaves.end());
    }

    // Raw scan bit of a register that the fault leaves alone, before group g's edge in shift vector t
    int good_raw(const Flop &flop, int g, long t) const {
        if (flop.group == captured_group && t > load_edges)
            return 2;
        return raw_after(flop.chain, flop.position, flop.group < g ? t : t - 1);
    }

    // Simulates the shift from first_edge with the fault present; true on a mismatch at a scan-out strobe
    bool detects(int site_id, int stuck, long first_edge) {
        const Site &site = circuit.sites[site_id];
        final_raw.assign(circuit.chains.size(), {});
        complete = false;
        std::vector<int> cone = fanout(site_id);
        std::vector<std::vector<int>> special(circuit.groups);
        std::vector<char> tracked(circuit.chains.size(), 0);
        std::vector<int> special_of(circuit.flops.size(), -1);
        for (int id : cone) {
            const Node &node = circuit.nodes[id];
            if (circuit.nets[node.output].output_port)
                return false;
            if (node.role != Node::Observation)
                continue;
            const Flop &flop = circuit.flops[node.flop];
            special_of[node.flop] = (int)special[flop.group].size();
            special[flop.group].push_back(node.flop);
            tracked[flop.chain] = 1;
        }
        std::vector<std::vector<int>> nodes(circuit.groups), leaves(circuit.groups);
        bool any = false;
        for (int g = 0; g < circuit.groups; g++) {
            if (special[g].empty())
                continue;
            any = true;
            std::vector<int> roots;
            for (int f : special[g])
                roots.push_back(circuit.flops[f].node);
            fanin(roots, nodes[g], leaves[g]);
        }
        complete = true;
        if (!any && !expected_start)
            return false;

        // Tracked chains start from the given contents, or from one unknown start value per register
        std::vector<std::vector<int>> &raw = final_raw;
        raw.assign(circuit.chains.size(), {});
        int symbols = 0;
        for (size_t c = 0; c < circuit.chains.size(); c++)
            if (tracked[c])
                for (size_t i = 0; i < circuit.chains[c].flops.size(); i++)
                    raw[c].push_back(start ? (*start)[c][i] : 4 + 2 * symbols++);
        // Value each start value must have for the strobes so far to match; two that differ make a mismatch certain
        std::vector<int> required(symbols, 2);
        Word inputs[8];
        std::vector<int> next;
        for (long t = first_edge; t < end_edge; t++) {
            for (int g = 0; g < circuit.groups; g++) {
                // Chains that the fault does not reach only shift their contents out
                for (size_t c = 0; c < circuit.chains.size() && expected_start; c++) {
                    int length = (int)circuit.chains[c].flops.size();
                    long m = t - load_edges;
                    if (tracked[c] || circuit.chains[c].group != g || m < 0 || m >= length)
                        continue;
                    int expected = raw_after((int)c, length - 1, t, expected_start), seen = raw_after((int)c, length - 1, t);
                    if (expected != 2 && seen != 2 && expected != seen)
                        return true;
                }
                if (special[g].empty())
                    continue;

                // Values before the edge
                for (int n : leaves[g]) {
                    const Net &net = circuit.nets[n];
                    int v = 2;
                    if (net.source == SourceKind::Constant0)
                        v = 0;
                    else if (net.source == SourceKind::Constant1)
                        v = 1;
                    else if (net.source == SourceKind::Flop) {
                        const Flop &flop = circuit.flops[net.flop];
                        int r = tracked[flop.chain] ? raw[flop.chain][flop.position] : good_raw(flop, g, t);
                        v = invert_if(r, flop.parity_in);
                    } else if (net.port) {
                        // A scan-in pin changes 4 ns after its own group's edge, so at this edge the
                        // pins of earlier groups already hold the bit for their next edge, which after
                        // the last edge of a load is not driven
                        auto in = scan_in_chain.find(net.name);
                        if (in != scan_in_chain.end()) {
                            bool earlier = circuit.chains[in->second].group < g;
                            v = earlier && t == load_edges ? 2 : scan_bit(in->second, earlier ? t + 1 : t);
                        }
                        else if ((v = circuit.shift_constant[n]) == 2 && !clocks.count(net.name))
                            v = held ? (*held)[n] : free_input;
                    }
                    value[n] = v;
                }
                if (site.output && circuit.nets[site.net].driver < 0)
                    value[site.net] = stuck;
                for (int id : nodes[g]) {
                    const Node &node = circuit.nodes[id];
                    if (site.output && node.output == site.net) {
                        value[node.output] = stuck;
                        continue;
                    }
                    int symbols_in[8], distinct = 0;
                    for (size_t i = 0; i < node.inputs.size(); i++) {
                        int v = !site.output && node.input_sites[i] == site_id ? stuck : value[node.inputs[i]];
                        if (symbolic(v) && std::find(symbols_in, symbols_in + distinct, symbol_of(v)) == symbols_in + distinct)
                            symbols_in[distinct++] = symbol_of(v);
                        inputs[i] = word_of(symbolic(v) ? 2 : v);
                    }
                    int out = value_of(node.program.run(inputs));

                    // Output decided by one start value with the others unknown: that value or its inverse
                    for (int k = 0; k < distinct && out == 2; k++) {
                        int by[2];
                        for (int x = 0; x < 2; x++) {
                            for (size_t i = 0; i < node.inputs.size(); i++) {
                                int v = !site.output && node.input_sites[i] == site_id ? stuck : value[node.inputs[i]];
                                if (symbolic(v))
                                    inputs[i] = word_of(symbol_of(v) == symbols_in[k] ? x ^ (v & 1) : 2);
                            }
                            by[x] = value_of(node.program.run(inputs));
                        }
                        if (by[0] != 2 && by[1] != 2)
                            out = by[0] == by[1] ? by[0] : 4 + 2 * symbols_in[k] + by[0];
                    }
                    value[node.output] = out;
                }
                next.clear();
                for (int f : special[g]) {
                    int v = value[circuit.nodes[circuit.flops[f].node].output];
                    next.push_back(invert_if(v, circuit.flops[f].parity_in));
                }

                // The edge: registers outside the cone shift
                for (size_t c = 0; c < circuit.chains.size(); c++) {
                    const Chain &chain = circuit.chains[c];
                    if (!tracked[c] || chain.group != g)
                        continue;
                    auto &bits = raw[c];
                    for (size_t i = bits.size(); i-- > 0;) {
                        int s = special_of[chain.flops[i]];
                        if (s >= 0)
                            bits[i] = next[s];
                        else
                            bits[i] = i ? bits[i - 1] : scan_bit((int)c, t);
                    }

                    // Unload strobes after m edges of the unload see the cell next to scan-out
                    long m = t - load_edges;
                    int length = (int)bits.size();
                    if (m >= 0 && m < length) {
                        int expected = raw_after((int)c, length - 1, t, expected_start ? expected_start : start);
                        int seen = bits[length - 1];
                        if (expected == 2 || seen == 2)
                            continue;
                        if (!symbolic(seen)) {
                            if (expected != seen)
                                return true;
                            continue;
                        }
                        int need = expected ^ (seen & 1);
                        int &held = required[symbol_of(seen)];
                        if (held != 2 && held != need)
                            return true;
                        held = need;
                    }
                }
            }
        }
        return false;
    }
};

// Scan enable has no effect on a register whose D and SCD pins share a net
bool shared_data_net(const Circuit &circuit, const Flop &flop) {
    const CellDef &cell = circuit.cell_of(flop.instance);
    if (!cell.pin_index.count("D") || !cell.pin_index.count("SCD") || !cell.pin_index.count("SCE"))
        return false;
    int first = circuit.instance_first_site[flop.instance];
    if (circuit.sites[first + cell.pin_index.at("D")].net != circuit.sites[first + cell.pin_index.at("SCD")].net)
        return false;
    const Node &node = circuit.nodes[flop.node];
    int d = -1, scd = -1, sce = -1;
    for (size_t i = 0; i < node.inputs.size(); i++) {
        int s = node.input_sites[i];
        if (s == first + cell.pin_index.at("D"))
            d = (int)i;
        if (s == first + cell.pin_index.at("SCD"))
            scd = (int)i;
        if (s == first + cell.pin_index.at("SCE"))
            sce = (int)i;
    }
    if (d < 0 || scd < 0 || sce < 0)
        return false;
    // Proof on the next-state table: equal D and SCD give the same output for either SCE
    for (uint32_t row = 0; row < (1u << node.inputs.size()); row++) {
        if (((row >> d) & 1) != ((row >> scd) & 1) || ((row >> sce) & 1))
            continue;
        if (((node.truth >> row) & 1) != ((node.truth >> (row | (1u << sce))) & 1))
            return false;
    }
    return true;
}

} // namespace

void confirm_implied(Circuit &circuit, int threads, int window, const std::string &cache, const std::string &key,
                     ChainTestStats &stats) {
    auto started = std::chrono::steady_clock::now();
    int load_edges = 0;
    for (auto &chain : circuit.chains)
        load_edges = std::max(load_edges, (int)chain.flops.size());

    // Shared D and SCD nets first: both scan enable faults are redundant
    for (auto &flop : circuit.flops) {
        if (!shared_data_net(circuit, flop))
            continue;
        const CellDef &cell = circuit.cell_of(flop.instance);
        int site = circuit.instance_first_site[flop.instance] + cell.pin_index.at("SCE");
        for (int v = 0; v < 2; v++) {
            Fault &fault = circuit.faults[site * 2 + v];
            fault.cls = RE;
            fault.reason = "d_scd_one_net";
            fault.pattern = -1;
            stats.shared_net++;
        }
    }

    std::vector<int> candidates;
    for (size_t f = 0; f < circuit.faults.size(); f++)
        if (circuit.faults[f].cls == DI &&
            (circuit.faults[f].reason == data_dependent || circuit.faults[f].reason == data_selected))
            candidates.push_back((int)f);
    stats.candidates = (long)candidates.size();
    circuit.returned.assign(circuit.faults.size(), 0);

    // Outcomes of an earlier run on the same inputs and program, kept by key
    std::vector<int> outcome(candidates.size(), 0);
    bool cached = false;
    if (!cache.empty()) {
        std::ifstream in(cache);
        std::string stored, line;
        if (in && std::getline(in, stored) && stored == key && std::getline(in, line) && line.size() == candidates.size()) {
            for (size_t i = 0; i < candidates.size(); i++)
                outcome[i] = line[i] - '0';
            cached = true;
            stats.cached = true;
        }
    }

    // A short window first, started from unknown chain contents, then the whole load for the rest
    std::vector<std::thread> pool;
    for (int t = 0; t < threads && !cached; t++)
        pool.emplace_back([&, t]() {
            FaultRun run(circuit, load_edges, 2L * load_edges);
            for (size_t i = t; i < candidates.size(); i += threads) {
                int f = candidates[i];
                if (run.detects(f / 2, f % 2, std::max(1, load_edges - window + 1)))
                    outcome[i] = 1;
                else if (window < load_edges && run.detects(f / 2, f % 2, 1))
                    outcome[i] = 2;
            }
        });
    for (auto &thread : pool)
        thread.join();
    if (!cache.empty() && !cached) {
        std::ofstream out(cache);
        out << key << "\n";
        for (int o : outcome)
            out << (char)('0' + o);
        out << "\n";
    }
    for (size_t i = 0; i < candidates.size(); i++) {
        Fault &fault = circuit.faults[candidates[i]];
        if (outcome[i]) {
            stats.confirmed++;
            stats.confirmed_long += outcome[i] == 2;
            continue;
        }
        fault.cls = Unclassified;
        fault.reason = "-";
        circuit.returned[candidates[i]] = 1;
        stats.returned++;
    }
    stats.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
}

void confirm_after_reset(Circuit &circuit, std::vector<Pattern> &patterns, int threads, int later, int conflicts,
                         double toggle, uint64_t seed, ResetShiftStats &stats) {
    auto started = std::chrono::steady_clock::now();
    size_t reset = 0;
    while (reset < patterns.size() && !patterns[reset].reset)
        reset++;
    if (reset == patterns.size())
        return;
    stats.reset_pattern = (int)reset + 1;
    int longest = 0;
    for (auto &chain : circuit.chains)
        longest = std::max(longest, (int)chain.flops.size());

    // Scan-in bits of a pattern's load as the STIL writer places them, all unknown for the final unload
    auto stream_of = [&](size_t p) {
        std::vector<std::vector<int>> stream(circuit.chains.size(), std::vector<int>(longest + 1, 2));
        for (size_t c = 0; c < circuit.chains.size() && p < patterns.size(); c++) {
            const Chain &chain = circuit.chains[c];
            for (size_t i = 0; i < chain.flops.size(); i++) {
                int f = chain.flops[i];
                stream[c][longest - i] = invert_if(patterns[p].values[circuit.free_inputs + f], circuit.flops[f].parity_in);
            }
        }
        return stream;
    };
    // Inputs during the load of pattern p: 0 after a reset pulse, else as the capture before it holds them
    auto held_before = [&](size_t p) {
        std::vector<int> held(circuit.nets.size(), 2);
        for (int c = 0; c < circuit.free_inputs; c++)
            held[circuit.controls[c]] = patterns[p - 1].reset ? 0 : patterns[p - 1].values[c];
        return held;
    };
    // Pattern values with the registers as a faulty load left them; a run that stopped early leaves all unknown
    auto faulty_values = [&](const FaultRun &load, const Pattern &pattern) {
        std::vector<uint8_t> values = pattern.values;
        for (size_t c = 0; c < circuit.chains.size(); c++) {
            const Chain &chain = circuit.chains[c];
            for (size_t j = 0; j < chain.flops.size(); j++) {
                int f = chain.flops[j];
                if (!load.complete)
                    values[circuit.free_inputs + f] = 2;
                else if (j < load.final_raw[c].size()) {
                    int raw = load.final_raw[c][j];
                    values[circuit.free_inputs + f] = symbolic(raw) ? 2 : invert_if(raw, circuit.flops[f].parity_in);
                }
            }
        }
        return values;
    };

    // Only faults that leave the clear pins alone and that capture does not see
    std::vector<int> candidates;
    {
        FaultRun probe(circuit, 0, 0);
        for (size_t f = 0; f < circuit.faults.size(); f++) {
            if (!circuit.returned[f] || (circuit.faults[f].cls != AU && circuit.faults[f].cls != UD))
                continue;
            const Site &site = circuit.sites[f / 2];
            if (circuit.capture_constant[site.net] != (int)(f % 2))
                continue;
            bool touches_clear = false;
            for (int id : probe.fanout((int)(f / 2)))
                touches_clear |= circuit.nodes[id].role == Node::ResetObservation;
            if (!touches_clear)
                candidates.push_back((int)f);
        }
    }
    stats.candidates = (long)candidates.size();

    // The reset pattern itself: its load with the fault from unknown contents, the pulse, then its unload.
    // Registers without an active clear keep what the faulty load left in them, which the unload compares
    // wherever the good load is known.
    std::vector<int> found(candidates.size(), -1);
    std::vector<std::thread> pool;
    {
        const Pattern &pattern = patterns[reset];
        auto stream = stream_of(reset), after = stream_of(reset + 1);
        std::vector<int> held(circuit.nets.size(), 2);
        if (reset > 0)
            held = held_before(reset);
        auto contents = [&](const Simulator &simulator, const std::vector<uint8_t> &values, int lane) {
            std::vector<std::vector<int>> raw(circuit.chains.size());
            for (size_t c = 0; c < circuit.chains.size(); c++)
                for (int f : circuit.chains[c].flops) {
                    const Flop &flop = circuit.flops[f];
                    int v = values[circuit.free_inputs + f];
                    if (flop.reset_node >= 0) {
                        const Word &w = simulator.good[circuit.nodes[flop.reset_node].output];
                        bool one = (w.one >> lane) & 1, zero = (w.zero >> lane) & 1;
                        v = one && zero ? 2 : one;
                    }
                    raw[c].push_back(invert_if(v, flop.parity_in));
                }
            return raw;
        };
        Simulator simulator(circuit);
        std::vector<std::vector<int>> good_cleared;
        for (size_t first = 0; first < candidates.size(); first += 63) {
            size_t count = std::min<size_t>(63, candidates.size() - first);

            // Faulty loads
            std::vector<Pattern> faulty(count, pattern);
            pool.clear();
            for (int t = 0; t < threads; t++)
                pool.emplace_back([&, t]() {
                    FaultRun load(circuit, 0, longest + 1L);
                    load.stream = &stream;
                    load.held = &held;
                    for (size_t k = t; k < count; k += threads) {
                        int f = candidates[first + k];
                        load.detects(f / 2, f % 2, 1);
                        faulty[k].values = faulty_values(load, pattern);
                    }
                });
            for (auto &thread : pool)
                thread.join();

            // Pulse, beside the good machine in lane 0
            std::vector<const Pattern *> batch{&pattern};
            for (auto &fp : faulty)
                batch.push_back(&fp);
            simulator.load(batch);
            if (first == 0)
                good_cleared = contents(simulator, pattern.values, 0);
            std::vector<std::vector<std::vector<int>>> cleared(count);
            for (size_t k = 0; k < count; k++)
                cleared[k] = contents(simulator, faulty[k].values, (int)k + 1);

            // Unload against the good machine's cleared contents
            pool.clear();
            for (int t = 0; t < threads; t++)
                pool.emplace_back([&, t]() {
                    FaultRun unload(circuit, 0, longest);
                    unload.stream = &after;
                    unload.free_input = 0;
                    unload.expected_start = &good_cleared;
                    for (size_t k = t; k < count; k += threads) {
                        int f = candidates[first + k];
                        unload.start = &cleared[k];
                        if (unload.detects(f / 2, f % 2, 1))
                            found[first + k] = (int)reset;
                    }
                });
            for (auto &thread : pool)
                thread.join();
        }
    }

    // A capture pattern loaded from unknown contents: the output strobes of its capture, then its unload.
    // The faulty capture differs from the good one only in the loaded contents, because the fault sits at
    // its capture value.
    auto try_pattern = [&](size_t p, const std::vector<size_t> &open) {
        const Pattern &pattern = patterns[p];
        auto stream = stream_of(p), after = stream_of(p + 1);
        auto held = held_before(p), capture_held = held;
        for (int c = 0; c < circuit.free_inputs; c++)
            capture_held[circuit.controls[c]] = pattern.values[c];

        std::vector<std::vector<uint8_t>> loaded(open.size());
        pool.clear();
        for (int t = 0; t < threads; t++)
            pool.emplace_back([&, t]() {
                FaultRun load(circuit, 0, longest + 1L);
                load.stream = &stream;
                load.held = &held;
                for (size_t k = t; k < open.size(); k += threads) {
                    int f = candidates[open[k]];
                    load.detects(f / 2, f % 2, 1);
                    loaded[k] = faulty_values(load, pattern);
                }
            });
        for (auto &thread : pool)
            thread.join();

        // Capture with the faulty loads, 63 at a time beside the good one
        std::vector<std::vector<std::vector<int>>> captured(open.size());
        std::vector<std::vector<int>> good_captured;
        auto contents = [&](const Simulator &simulator, const std::vector<uint8_t> &values, int lane) {
            std::vector<std::vector<int>> raw(circuit.chains.size());
            for (size_t c = 0; c < circuit.chains.size(); c++)
                for (int f : circuit.chains[c].flops) {
                    const Flop &flop = circuit.flops[f];
                    int v = values[circuit.free_inputs + f];
                    if (flop.group == pattern.group) {
                        const Word &w = simulator.good[circuit.nodes[flop.node].output];
                        bool one = (w.one >> lane) & 1, zero = (w.zero >> lane) & 1;
                        v = !flop.observed || (one && zero) ? 2 : one;
                    }
                    raw[c].push_back(invert_if(v, flop.parity_in));
                }
            return raw;
        };
        Simulator simulator(circuit);
        for (size_t first = 0; first < open.size(); first += 63) {
            std::vector<const Pattern *> batch{&pattern};
            std::vector<Pattern> faulty;
            faulty.reserve(63);
            for (size_t k = first; k < open.size() && k < first + 63; k++) {
                faulty.push_back(pattern);
                faulty.back().values = loaded[k];
            }
            for (auto &fp : faulty)
                batch.push_back(&fp);
            simulator.load(batch);
            if (first == 0)
                good_captured = contents(simulator, pattern.values, 0);
            for (size_t b = 1; b < batch.size(); b++) {
                size_t k = first + b - 1;
                bool differs = false;
                for (int n : circuit.outputs) {
                    Word good, seen;
                    good.one = simulator.good[n].one & 1;
                    good.zero = simulator.good[n].zero & 1;
                    seen.one = (simulator.good[n].one >> b) & 1;
                    seen.zero = (simulator.good[n].zero >> b) & 1;
                    differs |= differ(good, seen) & 1;
                }
                if (differs)
                    found[open[k]] = (int)p;
                else
                    captured[k] = contents(simulator, loaded[k], (int)b);
            }
        }

        // The unload under the next load, with the inputs the capture holds
        pool.clear();
        for (int t = 0; t < threads; t++)
            pool.emplace_back([&, t]() {
                FaultRun unload(circuit, 0, longest);
                unload.stream = &after;
                unload.held = &capture_held;
                unload.expected_start = &good_captured;
                for (size_t k = t; k < open.size(); k += threads) {
                    if (captured[k].empty())
                        continue;
                    int f = candidates[open[k]];
                    unload.start = &captured[k];
                    if (unload.detects(f / 2, f % 2, 1))
                        found[open[k]] = (int)p;
                    std::vector<std::vector<int>>().swap(captured[k]);
                }
            });
        for (auto &thread : pool)
            thread.join();
    };
    auto still_open = [&]() {
        std::vector<size_t> open;
        for (size_t i = 0; i < candidates.size(); i++)
            if (found[i] < 0)
                open.push_back(i);
        return open;
    };
    size_t generated = patterns.size();
    for (size_t p = reset + 1; p < generated && (int)(p - reset) <= later; p++) {
        if (patterns[p].reset)
            continue;
        auto open = still_open();
        if (open.empty())
            break;
        try_pattern(p, open);
    }

    // The rest: a SAT proof that the fault changes no shift edge, else loads of its own. The first takes
    // the care bits of a load whose last edge the fault changes; the others are random. Their free
    // bits are random with few toggles along each chain, because a fault that turns part of a chain
    // into a ring repeats the ring's unknown contents at the scan-out, which only a load that is not
    // periodic in the ring's length exposes with certainty.
    std::vector<char> proven(candidates.size(), 0);
    auto fill_random = [&](Pattern &pattern, uint64_t key) {
        uint64_t state = seed * 0x9e3779b97f4a7c15ull + key;
        auto next = [&]() {
            state += 0x9e3779b97f4a7c15ull;
            uint64_t x = state;
            x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
            x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
            return x ^ (x >> 31);
        };
        uint64_t threshold = (uint64_t)(toggle * 4294967296.0);
        for (int c = 0; c < circuit.free_inputs; c++)
            if (pattern.values[c] == 2)
                pattern.values[c] = 0;
        for (auto &chain : circuit.chains) {
            int last = next() & 1;
            for (size_t k = chain.flops.size(); k-- > 0;) {
                int flop = chain.flops[k];
                uint8_t &v = pattern.values[circuit.free_inputs + flop];
                bool parity = circuit.flops[flop].parity_in;
                if (v != 2) {
                    last = v ^ parity;
                    continue;
                }
                if ((next() >> 32) < threshold)
                    last ^= 1;
                v = (uint8_t)(last ^ parity);
            }
        }
    };
    // The load and the unload of a pattern in one run, from one unknown start value per register, which
    // the run keeps as one fixed value however it is shifted. The capture pulses a group that holds no
    // register the fault reaches, and the fault sits at its capture value, so those registers keep the
    // faulty load, while the captured group is taken as unknown from there on. The free inputs hold
    // the previous pattern's values throughout.
    auto held_through_capture = [&](size_t p, int f) {
        std::vector<std::vector<int>> stream(circuit.chains.size(), std::vector<int>(2 * longest + 2, 2));
        auto load = stream_of(p), next = stream_of(p + 1);
        for (size_t c = 0; c < circuit.chains.size(); c++)
            for (int t = 1; t <= longest; t++) {
                stream[c][t] = load[c][t];
                stream[c][longest + t] = next[c][t];
            }
        auto held = held_before(p);
        FaultRun run(circuit, longest, 2L * longest + 1);
        run.stream = &stream;
        run.held = &held;
        run.captured_group = patterns[p].group;
        return run.detects(f / 2, f % 2, 1);
    };
    const int own_attempts = 4;
    for (size_t i : still_open()) {
        int f = candidates[i];
        if (shift_frame_proof(circuit, f / 2, f % 2, conflicts) == ShiftOutcome::NoEffect) {
            proven[i] = 1;
            continue;
        }
        for (int attempt = 0; attempt < own_attempts && found[i] < 0; attempt++) {
            Pattern own;
            if (attempt > 0 || !shift_frame_pattern(circuit, f / 2, f % 2, patterns.back(), conflicts, own)) {
                own = Pattern();
                own.values.assign(circuit.controls.size(), 2);
                own.group = shift_frame_other_group(circuit, f / 2);
            }
            fill_random(own, (uint64_t)f * 16 + attempt);
            for (int c = 0; c < circuit.free_inputs; c++)
                own.values[c] = patterns.back().values[c];
            patterns.push_back(own);
            int own_index = (int)patterns.size() - 1;
            try_pattern(own_index, {i});
            if (found[i] < 0 && own.group == shift_frame_other_group(circuit, f / 2) &&
                held_through_capture(own_index, f))
                found[i] = own_index;
            if (found[i] == own_index) {
                stats.own_patterns++;
                break;
            }
            patterns.pop_back();
        }
    }

    for (size_t i = 0; i < candidates.size(); i++) {
        Fault &fault = circuit.faults[candidates[i]];
        if (proven[i]) {
            fault.cls = AU;
            fault.reason = "shift_frame_unsat";
            fault.pattern = -1;
            circuit.returned[candidates[i]] = 0;
            stats.proven++;
            continue;
        }
        if (found[i] < 0) {
            stats.open++;
            continue;
        }
        fault.cls = DT;
        fault.reason = found[i] >= (int)generated ? "own_load" : "-";
        fault.pattern = found[i] + 1;
        if (found[i] == (int)reset)
            stats.unload++;
        else if (found[i] < (int)generated)
            stats.later++;
    }
    stats.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
}
