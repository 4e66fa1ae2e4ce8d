// Pattern check, fault injection and test power on the gate-level netlist
#include "sim.hpp"
#include "stil.hpp"

#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <mutex>
#include <random>
#include <set>
#include <sstream>
#include <thread>

using namespace patsim;

namespace {

struct Options {
    std::string mode, netlist, stil, chains, faults, out;
    std::vector<std::string> liberty, blackbox;
    int threads = 1;
    uint64_t seed = 1;
    int detected = 100, untestable = 20, reset_untestable = 4, per_stratum = 20, per_group = 25;
    std::string cell;   // draw the detected faults from this cell's output pins only
};

// Chain description

struct ChainInfo {
    int group = -1, length = 0;
    std::string scan_in, scan_out;
    std::vector<std::string> cells;
};

std::string unescape(const std::string &s) {
    std::string r;
    for (size_t i = 0; i < s.size(); i++) {
        if (s[i] == '\\' && i + 1 < s.size()) continue;
        r += s[i];
    }
    return r;
}

std::vector<ChainInfo> read_chains(const std::string &path) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read chain description " + path);
    std::vector<ChainInfo> chains;
    std::string line;
    int current = -1;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream ls(line);
        std::string w;
        ls >> w;
        if (w == "chain") {
            int k;
            ls >> k;
            if (k < 0 || k > 63) throw Error("chain description: chain index " + std::to_string(k));
            if ((int)chains.size() <= k) chains.resize(k + 1);
            std::string key, value;
            while (ls >> key >> value) {
                if (key == "group") chains[k].group = std::stoi(value);
                if (key == "length") chains[k].length = std::stoi(value);
                if (key == "scan_in") chains[k].scan_in = unescape(value);
                if (key == "scan_out") chains[k].scan_out = unescape(value);
            }
        } else if (w == "order") {
            ls >> current;
            if (current < 0 || current >= (int)chains.size()) throw Error("chain description: order before chain");
        } else if (line[0] == ' ' && current >= 0) {
            chains[current].cells.push_back(unescape(w));
        }
    }
    for (size_t k = 0; k < chains.size(); k++)
        if ((int)chains[k].cells.size() != chains[k].length)
            throw Error("chain description: chain " + std::to_string(k) + " lists " +
                        std::to_string(chains[k].cells.size()) + " of " + std::to_string(chains[k].length) +
                        " cells");
    return chains;
}

// Pattern program

struct StatementInfo {
    StilState before;
    long long first_vector = 0;
    int vectors = 0;
    int64_t duration = 0;
    bool scan_load = false;
    bool reset = false;    // a call of the reset procedure
    int owner = -1;        // pattern whose response the statement's strobes see
    int loads = -2;        // pattern loaded by a scan load
    uint64_t shape = 0;
};

struct PatternInfo {
    int load = -1, unload = -1, capture = -1;
    std::string capture_name;
};

struct Program {
    std::vector<StatementInfo> statements;
    std::vector<PatternInfo> patterns;    // by pattern number, 0 = chain test
    long long vectors = 0;
    int64_t duration = 0;
    int first_load = -1;
};

int pattern_number(const std::string &label) {
    if (label == "chain_test") return 0;
    if (label.compare(0, 8, "pattern ") == 0) {
        std::string n = label.substr(8);
        if (!n.empty() && std::all_of(n.begin(), n.end(), ::isdigit)) return std::stoi(n);
    }
    return -2;
}

Program analyse(const Stil &stil) {
    Program p;
    StilState state;
    state.chars.assign(stil.signals.size(), 0);
    int loaded = -1, label = -2;
    std::string annotation;
    int count = stil.pattern.size();
    p.statements.resize(count);
    for (int i = 0; i < count; i++) {
        const Stmt &s = stil.pattern[i];
        StatementInfo &info = p.statements[i];
        info.before = state;
        info.first_vector = p.vectors;
        if (!s.label.empty()) {
            int n = pattern_number(s.label);
            if (n >= 0) label = n;
        }
        info.scan_load = s.kind == Stmt::CALL && stil.has_shift(s.name);
        info.reset = s.kind == Stmt::CALL && s.name == "reset_pulse";
        uint64_t shape = 1469598103934665603ull;
        run_statements(stil, state, i, i, [&](const StilState &st, int) {
            info.vectors++;
            info.duration += stil.tables[st.table].period;
            shape = (shape ^ (uint64_t)(st.table + 1)) * 1099511628211ull;
        });
        info.shape = shape ^ (info.scan_load ? 0x5a5a : 0);
        p.vectors += info.vectors;
        p.duration += info.duration;
        info.owner = loaded;
        if (info.scan_load) {
            if (p.first_load < 0) p.first_load = i;
            if (loaded >= 0) p.patterns[loaded].unload = i;
            info.loads = label;
            if (label >= 0) {
                if ((int)p.patterns.size() <= label) p.patterns.resize(label + 1);
                if (p.patterns[label].load >= 0)
                    throw Error("STIL line " + std::to_string(s.line) + ": pattern " + std::to_string(label) +
                                " loaded twice");
                p.patterns[label].load = i;
            }
            loaded = label;
            label = -2;
        } else if (s.kind == Stmt::ANN) {
            annotation = s.name;
        } else if (s.kind == Stmt::CALL || s.kind == Stmt::MACRO) {
            // the annotation before a capture or reset call must name it
            std::istringstream words(annotation);
            std::string key, group;
            words >> key >> group;
            bool named = key == "capture_group" ? s.name == "capture_" + group : key == "reset_pulse" ? info.reset : true;
            if (!named)
                throw Error("STIL line " + std::to_string(s.line) + ": " + s.name + " annotated '" + annotation + "'");
            annotation.clear();
            if (loaded < 0 && info.vectors)
                throw Error("STIL line " + std::to_string(s.line) + ": " + s.name + " outside a pattern");
            if (loaded >= 0) {
                if (p.patterns[loaded].capture >= 0)
                    throw Error("STIL line " + std::to_string(s.line) + ": second capture in pattern " +
                                std::to_string(loaded));
                p.patterns[loaded].capture = i;
                p.patterns[loaded].capture_name = s.name;
            }
        }
    }
    if (p.patterns.empty()) throw Error("STIL: no labelled pattern (chain_test, pattern N)");
    for (size_t n = 0; n < p.patterns.size(); n++) {
        auto &pi = p.patterns[n];
        if (pi.load < 0) throw Error("STIL: pattern " + std::to_string(n) + " missing");
        if (pi.unload < 0) throw Error("STIL: pattern " + std::to_string(n) + " is never unloaded");
        if (n == 0 && pi.capture >= 0) throw Error("STIL: the chain test has a capture");
        if (n > 0 && pi.capture < 0) throw Error("STIL: pattern " + std::to_string(n) + " has no capture");
    }
    return p;
}

// Simulation jobs

struct Fault {
    std::string instance, pin, cls, unit, reason;
    int stuck = 0, pattern = -1, inst = -1, input = -1, net = -1;
};

struct Job {
    int first = 0, last = 0;
    int owner_low = 0, owner_high = 0;   // strobes compared
    bool compare_before = false;         // strobes before the first load
    int fault = -1;
    int id = 0;
    int start = 2;                       // every register's power-up value: 0, 1 or 2 for unknown
};

struct Mismatch {
    int pattern;
    long long vector;
    std::string signal;
    int64_t time;
    char expected, seen;
};

struct JobResult {
    std::map<int, std::pair<long long, long long>> per_pattern;   // compares, mismatches
    long long definite = 0, unknown = 0;
    std::vector<Mismatch> mismatches;
};

struct EdgeStats {
    double sum = 0, worst = -1;
    long long edges = 0;
    long long worst_vector = -1;
    int worst_pattern = -1;
};

struct CaptureStats {
    long long pulses = 0;
    double flops_sum = 0, cells_sum = 0;
    int flops_worst = -1, cells_worst = -1, flops_worst_pattern = -1, cells_worst_pattern = -1;
};

struct ResetStats {
    long long pulses = 0, sum = 0;
    int worst = -1, least = -1, worst_pattern = -1;
};

struct PowerStats {
    EdgeStats shift[5];
    CaptureStats capture[5];
    ResetStats reset;
    void merge(const PowerStats &o) {
        reset.pulses += o.reset.pulses;
        reset.sum += o.reset.sum;
        if (o.reset.worst > reset.worst) {
            reset.worst = o.reset.worst;
            reset.worst_pattern = o.reset.worst_pattern;
        }
        if (o.reset.least >= 0 && (reset.least < 0 || o.reset.least < reset.least)) reset.least = o.reset.least;
        for (int g = 0; g < 5; g++) {
            auto &a = shift[g];
            auto &b = o.shift[g];
            a.sum += b.sum;
            a.edges += b.edges;
            if (b.worst > a.worst) {
                a.worst = b.worst;
                a.worst_vector = b.worst_vector;
                a.worst_pattern = b.worst_pattern;
            }
            auto &c = capture[g];
            auto &d = o.capture[g];
            c.pulses += d.pulses;
            c.flops_sum += d.flops_sum;
            c.cells_sum += d.cells_sum;
            if (d.flops_worst > c.flops_worst) {
                c.flops_worst = d.flops_worst;
                c.flops_worst_pattern = d.flops_worst_pattern;
            }
            if (d.cells_worst > c.cells_worst) {
                c.cells_worst = d.cells_worst;
                c.cells_worst_pattern = d.cells_worst_pattern;
            }
        }
    }
};

struct Context {
    const Options &opt;
    const Netlist &netlist;
    const Design &design;
    const Stil &stil;
    const Program &program;
    std::vector<int> signal_net;
    std::vector<int> clock_group;        // per signal, -1 if not a scan clock
    std::vector<int> group_size;
    std::vector<Fault> faults;
    bool power = false;
};

class Worker {
public:
    Worker(const Context &c) : ctx_(c), sim_(c.design) {}

    // lane 0 takes jobs[0], and so on; the results come back in the same order
    std::vector<JobResult> run(const std::vector<Job> &jobs, PowerStats *power) {
        const Stil &stil = ctx_.stil;
        const Program &prog = ctx_.program;
        int lanes = jobs.size();
        int nsig = stil.signals.size();

        sim_.clear_faults();
        for (int l = 0; l < lanes; l++) {
            if (jobs[l].fault < 0) continue;
            const Fault &f = ctx_.faults[jobs[l].fault];
            if (f.input >= 0)
                sim_.force_pin(f.inst, f.input, uint64_t(1) << l, f.stuck);
            else if (f.net >= 0)
                sim_.force_net(f.net, uint64_t(1) << l, f.stuck);
        }
        sim_.active = lanes >= 64 ? ALL : (uint64_t(1) << lanes) - 1;
        sim_.reset();
        for (int value = 0; value < 2; value++) {
            uint64_t lanes_at = 0;
            for (int l = 0; l < lanes; l++)
                if (jobs[l].start == value) lanes_at |= uint64_t(1) << l;
            if (lanes_at) sim_.start_states(lanes_at, value);
        }

        // vectors of every lane
        std::vector<std::vector<uint8_t>> chars(lanes);
        std::vector<std::vector<int>> stmt(lanes);
        std::vector<int> tables;
        for (int l = 0; l < lanes; l++) {
            StilState state = prog.statements[jobs[l].first].before;
            run_statements(stil, state, jobs[l].first, jobs[l].last, [&](const StilState &st, int s) {
                chars[l].insert(chars[l].end(), st.chars.begin(), st.chars.end());
                stmt[l].push_back(s);
                if (l == 0) tables.push_back(st.table);
            });
            if (stmt[l].size() != stmt[0].size())
                throw Error("internal: lanes of one pass differ in length");
        }
        int nvec = stmt[0].size();

        std::vector<JobResult> results(lanes);
        std::vector<Val> before;
        std::vector<int> counts(64);
        std::vector<long long> reset_changes(64, 0);

        struct Ev {
            int64_t time;
            int order, signal;
            char kind;
            uint64_t mask;
        };
        std::vector<Ev> events;
        int offset_in_statement = 0;

        for (int v = 0; v < nvec; v++) {
            if (v > 0 && stmt[0][v] != stmt[0][v - 1])
                offset_in_statement = 0;
            else if (v > 0)
                offset_in_statement++;
            const WaveTable &table = stil.tables[tables[v]];

            // lanes that compare and lanes that count for power in this vector
            uint64_t compare = 0, shift_power = 0, capture_power = 0, reset_power = 0;
            for (int l = 0; l < lanes; l++) {
                int s = stmt[l][v];
                const StatementInfo &si = prog.statements[s];
                int owner = si.owner;
                bool cmp = owner >= 0 ? owner >= jobs[l].owner_low && owner <= jobs[l].owner_high
                                      : jobs[l].compare_before;
                if (cmp) compare |= uint64_t(1) << l;
                if (ctx_.power && power && jobs[l].fault < 0) {
                    if (si.scan_load && s != jobs[l].first && s != prog.first_load)
                        shift_power |= uint64_t(1) << l;
                    if (!si.scan_load) capture_power |= uint64_t(1) << l;
                    if (si.reset) reset_power |= uint64_t(1) << l;
                }
            }

            events.clear();
            for (int sig = 0; sig < nsig; sig++) {
                uint8_t seen_chars[64];
                uint64_t masks[64];
                int distinct = 0;
                for (int l = 0; l < lanes; l++) {
                    uint8_t c = chars[l][(size_t)v * nsig + sig];
                    int k = 0;
                    while (k < distinct && seen_chars[k] != c) k++;
                    if (k == distinct) {
                        seen_chars[k] = c;
                        masks[k] = 0;
                        distinct++;
                    }
                    masks[k] |= uint64_t(1) << l;
                }
                for (int k = 0; k < distinct; k++) {
                    uint8_t c = seen_chars[k];
                    if (!c) continue;
                    int w = table.wave[sig][c & 127];
                    if (w < 0)
                        throw Error("WaveformTable " + table.name + " has no waveform '" + std::string(1, c) +
                                    "' for " + stil.signals[sig]);
                    for (auto &e : table.events[w]) {
                        bool drive = e.kind == '0' || e.kind == '1' || e.kind == 'X';
                        if (drive && stil.direction[sig] != 'I')
                            throw Error("drive event on output " + stil.signals[sig]);
                        if (!drive && stil.direction[sig] != 'O')
                            throw Error("compare event on input " + stil.signals[sig]);
                        events.push_back({e.time, drive ? 0 : 1, sig, e.kind, masks[k]});
                    }
                }
            }
            std::stable_sort(events.begin(), events.end(), [](const Ev &a, const Ev &b) {
                return a.time != b.time ? a.time < b.time : a.order < b.order;
            });

            for (size_t e = 0; e < events.size();) {
                int64_t time = events[e].time;
                size_t end = e;
                while (end < events.size() && events[end].time == time && events[end].order == 0) end++;

                // drives at this time
                if (end > e) {
                    uint64_t rises[5] = {0, 0, 0, 0, 0};
                    std::map<int, Val> drives;
                    for (size_t k = e; k < end; k++) {
                        const Ev &ev = events[k];
                        int net = ctx_.signal_net[ev.signal];
                        auto it = drives.find(ev.signal);
                        Val cur = it != drives.end() ? it->second : sim_.value(net);
                        Val nv = ev.kind == '0' ? val_0() : ev.kind == '1' ? val_1() : val_x();
                        if (ev.kind == '1' && ctx_.clock_group[ev.signal] >= 0)
                            rises[ctx_.clock_group[ev.signal]] |= ev.mask & cur.zero;
                        drives[ev.signal] = v_select(cur, nv, ev.mask);
                    }
                    uint64_t any_rise = rises[0] | rises[1] | rises[2] | rises[3];
                    bool count = ctx_.power && power && ((any_rise & (shift_power | capture_power)) || reset_power);
                    if (count && (any_rise & capture_power)) {
                        sim_.evaluate_all();
                        before.assign(&sim_.value(0), &sim_.value(0) + ctx_.design.nets);
                    }
                    sim_.count_changes = count;
                    if (count) {
                        for (auto &c : sim_.group_changes) c.clear();
                        sim_.all_changes.clear();
                    }
                    for (auto &d : drives) sim_.drive(ctx_.signal_net[d.first], d.second);
                    sim_.settle();
                    sim_.count_changes = false;
                    if (count) record_power(*power, rises, shift_power, capture_power, jobs, stmt, v,
                                            offset_in_statement, before);
                    for (uint64_t m = count ? reset_power : 0; m; m &= m - 1) {
                        int l = __builtin_ctzll(m);
                        reset_changes[l] += sim_.all_changes.lane(l);
                    }
                }

                // strobes at this time
                size_t strobe_end = end;
                while (strobe_end < events.size() && events[strobe_end].time == time) strobe_end++;
                for (size_t k = end; k < strobe_end; k++) {
                    const Ev &ev = events[k];
                    if (ev.kind != 'L' && ev.kind != 'H') continue;
                    uint64_t lanes_cmp = ev.mask & compare;
                    if (!lanes_cmp) continue;
                    Val value = sim_.observe(ctx_.signal_net[ev.signal]);
                    uint64_t bad_definite = lanes_cmp & (ev.kind == 'L' ? v_known1(value) : v_known0(value));
                    uint64_t bad_unknown = lanes_cmp & v_unknown(value);
                    for (uint64_t m = lanes_cmp; m; m &= m - 1) {
                        int l = __builtin_ctzll(m);
                        int owner = prog.statements[stmt[l][v]].owner;
                        auto &pp = results[l].per_pattern[owner];
                        pp.first++;
                        bool definite = (bad_definite >> l) & 1, unknown = (bad_unknown >> l) & 1;
                        if (!definite && !unknown) continue;
                        pp.second++;
                        (definite ? results[l].definite : results[l].unknown)++;
                        if (results[l].mismatches.size() < 20) {
                            long long gv = prog.statements[stmt[l][v]].first_vector + offset_in_statement;
                            results[l].mismatches.push_back({owner, gv, stil.signals[ev.signal], time, ev.kind,
                                                             definite ? (ev.kind == 'L' ? '1' : '0') : 'X'});
                        }
                    }
                }
                e = strobe_end;
            }

            // a reset pulse ends with its procedure's last vector
            bool last_of_statement = v + 1 == nvec || stmt[0][v + 1] != stmt[0][v];
            for (uint64_t m = last_of_statement && ctx_.power && power ? reset_power : 0; m; m &= m - 1) {
                int l = __builtin_ctzll(m);
                auto &rs = power->reset;
                rs.pulses++;
                rs.sum += reset_changes[l];
                if (reset_changes[l] > rs.worst) {
                    rs.worst = reset_changes[l];
                    rs.worst_pattern = prog.statements[stmt[l][v]].owner;
                }
                if (rs.least < 0 || reset_changes[l] < rs.least) rs.least = reset_changes[l];
                reset_changes[l] = 0;
            }
        }
        return results;
    }

private:
    const Context &ctx_;
    Sim sim_;

    void record_power(PowerStats &power, const uint64_t rises[5], uint64_t shift_power, uint64_t capture_power,
                      const std::vector<Job> &jobs, const std::vector<std::vector<int>> &stmt, int v, int offset,
                      const std::vector<Val> &before) {
        const Program &prog = ctx_.program;
        for (int g = 0; g < 4; g++) {
            for (uint64_t m = rises[g] & shift_power; m; m &= m - 1) {
                int l = __builtin_ctzll(m);
                int n = sim_.group_changes[g].lane(l);
                double frac = ctx_.group_size[g] ? double(n) / ctx_.group_size[g] : 0;
                auto &es = power.shift[g];
                es.sum += frac;
                es.edges++;
                if (frac > es.worst) {
                    const StatementInfo &si = prog.statements[stmt[l][v]];
                    es.worst = frac;
                    es.worst_vector = si.first_vector + offset;
                    es.worst_pattern = si.loads;
                }
            }
        }
        uint64_t cap = (rises[0] | rises[1] | rises[2] | rises[3]) & capture_power;
        if (!cap) return;
        sim_.evaluate_all();
        LaneCounter cells;
        const auto &insts = ctx_.netlist.instances;
        for (size_t i = 0; i < insts.size(); i++) {
            uint64_t diff = 0;
            for (int o : insts[i].outputs) {
                if (o < 0) continue;
                const Val &a = before[o];
                const Val &b = sim_.value(o);
                diff |= (a.zero ^ b.zero) | (a.one ^ b.one);
            }
            diff &= cap;
            if (diff) cells.add(diff);
        }
        for (int g = 0; g < 4; g++)
            for (uint64_t m = rises[g] & cap; m; m &= m - 1) {
                int l = __builtin_ctzll(m);
                int flops = sim_.all_changes.lane(l);
                int switched = cells.lane(l);
                int pattern = prog.statements[stmt[l][v]].owner;
                for (int slot : {g, 4}) {
                    auto &cs = power.capture[slot];
                    cs.pulses++;
                    cs.flops_sum += flops;
                    cs.cells_sum += switched;
                    if (flops > cs.flops_worst) {
                        cs.flops_worst = flops;
                        cs.flops_worst_pattern = pattern;
                    }
                    if (switched > cs.cells_worst) {
                        cs.cells_worst = switched;
                        cs.cells_worst_pattern = pattern;
                    }
                }
            }
        (void)jobs;
    }
};

// Passes of up to 64 lanes with the same vector shape
uint64_t job_shape(const Program &p, const Job &j) {
    uint64_t h = 1469598103934665603ull;
    for (int s = j.first; s <= j.last; s++) h = (h ^ p.statements[s].shape) * 1099511628211ull;
    return h;
}

std::vector<std::vector<Job>> make_passes(const Program &p, std::vector<Job> jobs, bool good_lane) {
    std::map<uint64_t, std::vector<Job>> by_shape;
    for (auto &j : jobs) by_shape[job_shape(p, j)].push_back(j);
    std::vector<std::vector<Job>> passes;
    int per_pass = good_lane ? 63 : 64;
    for (auto &group : by_shape) {
        auto &list = group.second;
        for (size_t k = 0; k < list.size(); k += per_pass) {
            std::vector<Job> pass;
            if (good_lane) {
                Job good = list[k];
                good.fault = -1;
                good.id = -1;
                pass.push_back(good);
            }
            for (size_t m = k; m < list.size() && m < k + per_pass; m++) pass.push_back(list[m]);
            passes.push_back(pass);
        }
    }
    return passes;
}

Job unit_job(const Program &p, int first_pattern, int last_pattern) {
    Job j;
    j.first = first_pattern == 0 || p.patterns[first_pattern].load == p.first_load
                  ? 0
                  : p.patterns[first_pattern].load;
    j.last = p.patterns[last_pattern].unload;
    j.owner_low = first_pattern;
    j.owner_high = last_pattern;
    j.compare_before = j.first == 0;
    return j;
}

long long pass_cost(const Program &p, const std::vector<Job> &pass) {
    long long cost = 0;
    for (auto &j : pass) {
        long long v = 0;
        for (int s = j.first; s <= j.last; s++) v += p.statements[s].vectors;
        cost = std::max(cost, v);
    }
    return cost;
}

void run_passes(const Context &ctx, const std::vector<std::vector<Job>> &passes,
                std::vector<std::pair<Job, JobResult>> &out, PowerStats *power) {
    std::atomic<size_t> next{0};
    std::mutex lock;
    std::string failure;
    auto body = [&]() {
        try {
            Worker worker(ctx);
            PowerStats local;
            for (;;) {
                size_t k = next++;
                if (k >= passes.size()) break;
                auto results = worker.run(passes[k], power ? &local : nullptr);
                std::lock_guard<std::mutex> g(lock);
                for (size_t l = 0; l < results.size(); l++) out.push_back({passes[k][l], results[l]});
            }
            if (power) {
                std::lock_guard<std::mutex> g(lock);
                power->merge(local);
            }
        } catch (const std::exception &e) {
            std::lock_guard<std::mutex> g(lock);
            failure = e.what();
            next = passes.size();
        }
    };
    std::vector<std::thread> threads;
    int n = std::max(1, std::min<int>(ctx.opt.threads, passes.size()));
    for (int t = 0; t < n; t++) threads.emplace_back(body);
    for (auto &t : threads) t.join();
    if (!failure.empty()) throw Error(failure);
}

std::string pattern_name(int n) { return n == 0 ? "chain_test" : n < 0 ? "before load" : "pattern " + std::to_string(n); }

std::string mismatch_text(const Mismatch &m) {
    char buf[256];
    std::snprintf(buf, sizeof buf, "%s vector %lld (%.1f ns) %s expected %c seen %c", pattern_name(m.pattern).c_str(),
                  m.vector, m.time / 1000.0, m.signal.c_str(), m.expected, m.seen);
    return buf;
}

// Modes

int check(Context &ctx, std::ostream &log) {
    const Program &prog = ctx.program;
    auto t0 = std::chrono::steady_clock::now();
    std::vector<Job> jobs;
    for (size_t p = 0; p < prog.patterns.size(); p++) {
        Job j = unit_job(prog, p, p);
        j.id = p;
        jobs.push_back(j);
    }
    auto passes = make_passes(prog, jobs, false);
    std::vector<std::pair<Job, JobResult>> results;
    PowerStats power;
    run_passes(ctx, passes, results, ctx.power ? &power : nullptr);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - t0).count();

    std::map<int, std::pair<long long, long long>> per_pattern;
    std::vector<Mismatch> mismatches;
    for (auto &r : results) {
        for (auto &pp : r.second.per_pattern) {
            per_pattern[pp.first].first += pp.second.first;
            per_pattern[pp.first].second += pp.second.second;
        }
        mismatches.insert(mismatches.end(), r.second.mismatches.begin(), r.second.mismatches.end());
    }
    std::sort(mismatches.begin(), mismatches.end(),
              [](const Mismatch &a, const Mismatch &b) { return a.vector != b.vector ? a.vector < b.vector : a.signal < b.signal; });
    long long compares = 0, bad = 0;
    for (auto &pp : per_pattern) {
        compares += pp.second.first;
        bad += pp.second.second;
    }

    std::ofstream out(ctx.opt.out + (ctx.power ? "/test_power_check.txt" : "/check.txt"));
    if (!out) throw Error("cannot write to " + ctx.opt.out);
    out << "STIL " << ctx.opt.stil << "\nnetlist " << ctx.opt.netlist << "\n";
    std::map<std::string, int> by_procedure;
    for (size_t n = 1; n < prog.patterns.size(); n++) by_procedure[prog.patterns[n].capture_name]++;
    out << "patterns " << prog.patterns.size() << " (chain test and " << prog.patterns.size() - 1 << ":";
    for (auto &b : by_procedure) out << " " << b.first << " " << b.second;
    out << ")\n";
    out << "vectors " << prog.vectors << "\n";
    char buf[256];
    std::snprintf(buf, sizeof buf, "test time %.3f ms at the waveform tables' periods\n", prog.duration / 1e9);
    out << buf;
    std::snprintf(buf, sizeof buf, "simulation %.1f s on %d threads, %zu passes of up to 64 lanes\n", seconds,
                  ctx.opt.threads, passes.size());
    out << buf << "\n";
    out << "pattern        capture     compares  mismatches\n";
    for (auto &pp : per_pattern) {
        std::string cap = pp.first > 0 ? prog.patterns[pp.first].capture_name : "-";
        std::snprintf(buf, sizeof buf, "%-14s %-10s %9lld %11lld\n", pattern_name(pp.first).c_str(), cap.c_str(),
                      pp.second.first, pp.second.second);
        out << buf;
    }
    out << "total                     " << compares << " compares, " << bad << " mismatches\n";
    if (!mismatches.empty()) {
        out << "\nmismatches (first " << std::min<size_t>(mismatches.size(), 200) << ")\n";
        for (size_t k = 0; k < mismatches.size() && k < 200; k++) out << "  " << mismatch_text(mismatches[k]) << "\n";
    }
    bool pass = bad == 0 && compares > 0;
    out << (pass ? "PATTERNS CHECK PASS\n" : "PATTERNS CHECK FAIL\n");
    out.close();
    log << "patterns " << prog.patterns.size() << ", vectors " << prog.vectors << ", compares " << compares
        << ", mismatches " << bad << ", " << seconds << " s\n";
    for (size_t k = 0; k < mismatches.size() && k < 10; k++) log << "  " << mismatch_text(mismatches[k]) << "\n";

    if (ctx.power) {
        std::ofstream txt(ctx.opt.out + "/test_power.txt"), tsv(ctx.opt.out + "/test_power.tsv");
        if (!txt || !tsv) throw Error("cannot write to " + ctx.opt.out);
        tsv << "group\tmean\tworst\n";
        txt << "STIL " << ctx.opt.stil << "\nnetlist " << ctx.opt.netlist << "\n";
        std::snprintf(buf, sizeof buf, "simulation %.1f s on %d threads; %lld compares, %lld mismatches\n\n", seconds,
                      ctx.opt.threads, compares, bad);
        txt << buf;
        txt << "Shift activity: fraction of each group's registers that change on its clock edges\n";
        txt << "(every load and unload but the first load, whose start state is unknown)\n\n";
        txt << "group  registers  edges      mean    worst  worst vector           above 0.5\n";
        bool ok = true;
        for (int g = 0; g < 4; g++) {
            auto &es = power.shift[g];
            double mean = es.edges ? es.sum / es.edges : 0;
            if (!es.edges) ok = false;
            std::snprintf(buf, sizeof buf, "%5d  %9d  %8lld  %6.4f  %6.4f  %-10lld (%s)  %s\n", g, ctx.group_size[g],
                          es.edges, mean, es.worst, es.worst_vector,
                          es.worst_pattern >= 0 ? ("loading " + pattern_name(es.worst_pattern)).c_str() : "unload only",
                          es.worst > 0.5 ? (mean > 0.5 ? "mean and worst" : "worst only") : "no");
            txt << buf;
            std::snprintf(buf, sizeof buf, "%d\t%.6f\t%.6f\n", g, mean, es.worst);
            tsv << buf;
        }
        txt << "\nCapture pulses: registers that change and cells whose output switches\n\n";
        txt << "group  pulses  registers mean  worst (pattern)     cells mean  worst (pattern)\n";
        for (int g = 0; g < 5; g++) {
            auto &cs = power.capture[g];
            if (!cs.pulses) continue;
            std::snprintf(buf, sizeof buf, "%5s  %6lld  %14.1f  %5d (%-10s)  %10.1f  %5d (%s)\n",
                          g < 4 ? std::to_string(g).c_str() : "all", cs.pulses, cs.flops_sum / cs.pulses, cs.flops_worst,
                          pattern_name(cs.flops_worst_pattern).c_str(), cs.cells_sum / cs.pulses, cs.cells_worst,
                          pattern_name(cs.cells_worst_pattern).c_str());
            txt << buf;
        }
        int reset_patterns = 0;
        for (size_t n = 1; n < prog.patterns.size(); n++)
            reset_patterns += prog.statements[prog.patterns[n].capture].reset;
        txt << "\nReset pulses: registers that change while rst_n is low and when it returns high\n\n";
        auto &rs = power.reset;
        if (rs.pulses) {
            std::snprintf(buf, sizeof buf, "pulses %lld, registers cleared mean %.1f, least %d, most %d (%s), of %zu\n",
                          rs.pulses, double(rs.sum) / rs.pulses, rs.least, rs.worst,
                          pattern_name(rs.worst_pattern).c_str(), ctx.design.flops.size());
            txt << buf;
        } else {
            txt << "no reset pulses\n";
        }
        if (rs.pulses != reset_patterns) {
            txt << "TEST POWER FAIL: " << reset_patterns << " reset patterns, " << rs.pulses << " pulses counted\n";
            return 1;
        }
        if (!ok) {
            txt << "TEST POWER FAIL: a group has no shift edges\n";
            return 1;
        }
        txt << "TEST POWER DONE\n";
        return 0;
    }
    return pass ? 0 : 1;
}

std::vector<Fault> read_faults(const std::string &path, const Netlist &nl) {
    std::ifstream in(path);
    if (!in) throw Error("cannot read fault list " + path);
    std::vector<Fault> faults;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        number++;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream ls(line);
        Fault f;
        std::string stuck, pattern;
        if (!(ls >> f.instance >> f.pin >> stuck >> f.cls >> pattern >> f.unit >> f.reason))
            throw Error("fault list line " + std::to_string(number) + ": fewer than 7 fields");
        if (stuck != "0" && stuck != "1") throw Error("fault list line " + std::to_string(number) + ": stuck value");
        f.stuck = stuck[0] - '0';
        f.pattern = pattern == "-" ? -1 : std::stoi(pattern);
        auto it = nl.instance_index.find(f.instance);
        if (it == nl.instance_index.end())
            throw Error("fault list line " + std::to_string(number) + ": no instance " + f.instance);
        f.inst = it->second;
        const Instance &inst = nl.instances[f.inst];
        f.input = inst.type->input_index(f.pin);
        if (f.input < 0) {
            int o = inst.type->output_index(f.pin);
            if (o < 0) throw Error("fault list line " + std::to_string(number) + ": no pin " + f.pin);
            f.net = inst.outputs[o];
        }
        faults.push_back(f);
    }
    return faults;
}

// Structures the scan protocol rests on, found from the netlist
struct Structures {
    std::map<int, std::string> role;   // instance, role
    std::map<std::string, int> count;
    std::set<int> reset_nets;          // nets of the clear and preset cones
};

bool single_input(const Instance &inst) {
    int used = 0;
    for (int n : inst.inputs) used += n >= 0;
    return inst.type->kind == CellType::COMB && used == 1 && inst.outputs.size() == 1;
}

Structures find_structures(const Context &ctx) {
    const Netlist &nl = ctx.netlist;
    const Design &d = ctx.design;
    Structures s;
    std::vector<std::vector<std::pair<int, int>>> loads(d.nets);
    for (size_t i = 0; i < nl.instances.size(); i++)
        for (size_t p = 0; p < nl.instances[i].inputs.size(); p++)
            if (nl.instances[i].inputs[p] >= 0) loads[nl.instances[i].inputs[p]].push_back({(int)i, (int)p});

    // pin roles
    auto pin_in = [](const Function &f, int pin) {
        return std::find(f.support.begin(), f.support.end(), pin) != f.support.end();
    };
    auto is_clock_pin = [&](int inst, int pin) {
        const CellType &t = *nl.instances[inst].type;
        if (t.kind == CellType::FLOP) return pin_in(t.clocked_on, pin);
        return t.kind == CellType::LEVEL && t.gate_clock == pin;
    };
    auto is_reset_pin = [&](int inst, int pin) {
        const CellType &t = *nl.instances[inst].type;
        return (t.kind == CellType::FLOP || t.kind == CellType::LEVEL) && (pin_in(t.clear, pin) || pin_in(t.preset, pin));
    };

    // scan pads
    auto pad = [&](int inst) { return nl.instances[inst].type->name.compare(0, 12, "sg13g2_IOPad") == 0; };
    std::set<int> scan_out_nets;
    for (auto &chain : ctx.stil.chains) {
        int in = nl.net_index.at(chain.scan_in), out = nl.net_index.at(chain.scan_out);
        for (auto &l : loads[in])
            if (pad(l.first)) s.role[l.first] = "scan pad";
        if (d.driver[out] >= 0 && pad(d.driver[out])) s.role[d.driver[out]] = "scan pad";
        scan_out_nets.insert(out);
    }

    // mux2 cells selected by test_mode
    auto test_mode = nl.net_index.find("test_mode");
    if (test_mode == nl.net_index.end()) throw Error("no test_mode port");
    auto from_test_mode = [&](int net) {
        for (int steps = 0; steps < 1000; steps++) {
            if (net == test_mode->second) return true;
            int dr = d.driver[net];
            if (dr < 0) return false;
            const Instance &inst = nl.instances[dr];
            bool pad = std::find(inst.inputs.begin(), inst.inputs.end(), test_mode->second) != inst.inputs.end();
            if (pad) return true;
            if (!single_input(inst)) return false;
            for (int n : inst.inputs)
                if (n >= 0) net = n;
        }
        return false;
    };
    for (size_t i = 0; i < nl.instances.size(); i++) {
        const Instance &inst = nl.instances[i];
        if (inst.type->name.compare(0, 12, "sg13g2_slgcp") == 0) {
            s.role[i] = "clock gate";
            continue;
        }
        if (inst.type->name.compare(0, 11, "sg13g2_mux2") != 0) continue;
        int select = inst.type->input_index("S");
        if (select < 0 || inst.inputs[select] < 0 || !from_test_mode(inst.inputs[select])) continue;

        // what the output reaches through buffers and inverters
        bool clock = false, reset = false, scan_out = false;
        std::vector<int> work{inst.outputs[0]};
        std::set<int> seen;
        while (!work.empty()) {
            int net = work.back();
            work.pop_back();
            if (net < 0 || !seen.insert(net).second) continue;
            if (scan_out_nets.count(net)) scan_out = true;
            for (auto &l : loads[net]) {
                const Instance &load = nl.instances[l.first];
                if (is_clock_pin(l.first, l.second)) clock = true;
                if (is_reset_pin(l.first, l.second)) reset = true;
                if (single_input(load) || pad(l.first))
                    for (int o : load.outputs) work.push_back(o);
            }
        }
        int a0 = inst.type->input_index("A0");
        bool from_array = false;
        for (int net = a0 >= 0 ? inst.inputs[a0] : -1, steps = 0; net >= 0 && d.driver[net] >= 0 && steps < 100; steps++) {
            const Instance &dr = nl.instances[d.driver[net]];
            from_array = dr.type->kind == CellType::BLACKBOX;
            if (from_array || !single_input(dr)) break;
            for (int n : dr.inputs)
                if (n >= 0) net = n;
        }
        s.role[i] = scan_out ? "scan-out mux" : clock ? "test clock mux" : reset ? "reset bypass mux"
                    : from_array ? "fold read mux" : "other test_mode mux";
    }

    // The first cell before a net that is not a buffer or an inverter
    auto source_cell = [&](int net) {
        for (int steps = 0; steps < 1000 && net >= 0; steps++) {
            int dr = d.driver[net];
            if (dr < 0 || !single_input(nl.instances[dr])) return dr;
            for (int n : nl.instances[dr].inputs)
                if (n >= 0) net = n;
        }
        return -1;
    };

    // Fold: the exclusive or in front of each fold read mux's test input
    for (auto &r : std::map<int, std::string>(s.role)) {
        if (r.second != "fold read mux") continue;
        const Instance &mux = nl.instances[r.first];
        int a1 = mux.type->input_index("A1");
        int xor_cell = a1 >= 0 && mux.inputs[a1] >= 0 ? source_cell(mux.inputs[a1]) : -1;
        if (xor_cell >= 0 && nl.instances[xor_cell].type->name.find("xor2") != std::string::npos)
            s.role[xor_cell] = "fold xor";
    }

    // Collar: the register that every driven macro input pin reads through logic (the memory
    // test's select, since synthesis folds the collar's multiplexers into other gates), and every
    // cell on that register's buffers whose output reaches a macro pin
    std::set<int> macro_pin_nets;
    std::set<int> common;
    bool first_pin = true;
    for (size_t i = 0; i < nl.instances.size(); i++) {
        const Instance &macro = nl.instances[i];
        if (macro.type->kind != CellType::BLACKBOX) continue;
        for (size_t p = 0; p < macro.inputs.size(); p++) {
            int n = macro.inputs[p];
            if (n < 0) continue;
            macro_pin_nets.insert(n);
            int source = source_cell(n);
            if (macro.type->inputs[p].find("CLK") != std::string::npos || source < 0 ||
                nl.instances[source].type->name.compare(0, 10, "sg13g2_tie") == 0)
                continue;
            std::set<int> registers, seen;
            std::vector<int> work{n};
            while (!work.empty()) {
                int net = work.back();
                work.pop_back();
                if (net < 0 || !seen.insert(net).second || d.driver[net] < 0) continue;
                const Instance &dr = nl.instances[d.driver[net]];
                if (dr.type->kind == CellType::FLOP) {
                    registers.insert(net);
                    continue;
                }
                if (dr.type->kind != CellType::COMB) continue;
                for (int m : dr.inputs) work.push_back(m);
            }
            if (first_pin) common = registers;
            else {
                std::set<int> both;
                for (int r : registers)
                    if (common.count(r)) both.insert(r);
                common = both;
            }
            first_pin = false;
        }
    }
    std::set<int> select_roots = common;
    auto reaches_macro_pin = [&](int inst) {
        std::vector<int> work(nl.instances[inst].outputs.begin(), nl.instances[inst].outputs.end());
        std::set<int> seen;
        while (!work.empty()) {
            int net = work.back();
            work.pop_back();
            if (net < 0 || !seen.insert(net).second) continue;
            if (macro_pin_nets.count(net)) return true;
            for (auto &l : loads[net])
                if (nl.instances[l.first].type->kind == CellType::COMB)
                    for (int o : nl.instances[l.first].outputs) work.push_back(o);
        }
        return false;
    };
    std::vector<int> tree(select_roots.begin(), select_roots.end());
    std::set<int> tree_seen;
    while (!tree.empty()) {
        int net = tree.back();
        tree.pop_back();
        if (!tree_seen.insert(net).second) continue;
        for (auto &l : loads[net]) {
            const Instance &load = nl.instances[l.first];
            if (load.type->kind != CellType::COMB || s.role.count(l.first)) continue;
            if (single_input(load)) {
                s.role[l.first] = "collar select";
                for (int o : load.outputs) tree.push_back(o);
            } else if (reaches_macro_pin(l.first)) {
                s.role[l.first] = "collar select";
            }
        }
    }
    for (auto &r : s.role) s.count[r.second]++;

    // clear and preset cones through combinational cells
    std::vector<int> work;
    for (int f : d.flops) {
        const Instance &inst = nl.instances[f];
        for (size_t p = 0; p < inst.inputs.size(); p++)
            if (inst.inputs[p] >= 0 && is_reset_pin(f, p)) work.push_back(inst.inputs[p]);
    }
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        if (!s.reset_nets.insert(net).second) continue;
        int dr = d.driver[net];
        if (dr < 0 || nl.instances[dr].type->kind != CellType::COMB) continue;
        for (int n : nl.instances[dr].inputs)
            if (n >= 0) work.push_back(n);
    }
    return s;
}

bool on_reset_network(const Context &ctx, const Structures &s, const Fault &f) {
    const Instance &inst = ctx.netlist.instances[f.inst];
    if (f.input < 0) return s.reset_nets.count(f.net) > 0;
    int net = inst.inputs[f.input];
    if (inst.type->kind == CellType::COMB) {
        for (int o : inst.outputs)
            if (o >= 0 && s.reset_nets.count(o)) return true;
        return false;
    }
    const CellType &t = *inst.type;
    auto in = [&](const Function &fn) {
        return std::find(fn.support.begin(), fn.support.end(), f.input) != fn.support.end();
    };
    return net >= 0 && (in(t.clear) || in(t.preset));
}

int inject(Context &ctx, std::ostream &log) {
    const Program &prog = ctx.program;
    auto t0 = std::chrono::steady_clock::now();
    ctx.faults = read_faults(ctx.opt.faults, ctx.netlist);
    for (const Fault &f : ctx.faults)
        if (f.pattern >= (int)prog.patterns.size())
            throw Error("fault " + f.instance + "/" + f.pin + " names pattern " + std::to_string(f.pattern) +
                        " beyond the STIL's");
    std::mt19937_64 rng(ctx.opt.seed);
    auto pick = [&](std::vector<int> &pool) {
        size_t k = rng() % pool.size();
        int v = pool[k];
        pool[k] = pool.back();
        pool.pop_back();
        return v;
    };
    Structures structures = find_structures(ctx);

    // strata of the detected faults: class, reason and the procedure of the fault's pattern
    auto procedure = [&](const Fault &f) {
        return f.pattern <= 0 ? std::string("chain_test") : prog.patterns[f.pattern].capture_name;
    };
    std::map<std::string, std::vector<int>> strata;
    std::map<std::string, long long> stratum_size;
    std::map<std::string, std::vector<int>> untestable, reset_untestable;
    std::map<std::string, long long> class_count;
    std::vector<int> structural, structural_quiet;
    std::map<std::string, std::map<std::string, int>> structure_classes;
    std::set<std::string> dt_units;
    std::vector<int> planted;
    for (size_t i = 0; i < ctx.faults.size(); i++) {
        const Fault &f = ctx.faults[i];
        class_count[f.cls]++;
        bool detected = f.cls == "DT" || f.cls == "DI";
        if (!ctx.opt.cell.empty()) {
            if (detected && ctx.netlist.instances[f.inst].type->name == ctx.opt.cell && f.input < 0) planted.push_back(i);
            continue;
        }
        if (detected) {
            std::string key = f.cls + " " + f.reason + " " + procedure(f);
            strata[key].push_back(i);
            stratum_size[key]++;
            if (f.cls == "DT") dt_units.insert(f.unit);
        }
        auto role = structures.role.find(f.inst);
        if (role != structures.role.end()) {
            structure_classes[role->second][f.cls]++;
            if (detected)
                structural.push_back(i);
            else
                structural_quiet.push_back(i);
        }
        if (f.cls == "RE" || f.cls == "BL" || f.cls == "AU" || f.cls == "SU") {
            if (on_reset_network(ctx, structures, f))
                reset_untestable[f.cls + " " + f.reason].push_back(i);
            else
                untestable[f.cls + " " + f.reason].push_back(i);
        }
    }

    // detected faults: a quota from every stratum, one DT fault from every unit, then at random
    std::vector<int> chosen;
    std::set<int> taken;
    std::map<std::string, int> stratum_drawn;
    auto take = [&](int f, bool drawn) {
        if (!taken.insert(f).second) return false;
        chosen.push_back(f);
        const Fault &fault = ctx.faults[f];
        if (drawn) stratum_drawn[fault.cls + " " + fault.reason + " " + procedure(fault)]++;
        return true;
    };
    if (!ctx.opt.cell.empty()) {
        while ((int)chosen.size() < ctx.opt.detected && !planted.empty()) take(pick(planted), true);
    } else {
        for (auto &st : strata) {
            bool capture = st.first.find(" chain_test") == std::string::npos;
            int quota = capture ? ctx.opt.per_group : ctx.opt.per_stratum;
            for (int k = 0; k < quota && !st.second.empty(); k++) take(pick(st.second), true);
        }
        std::set<std::string> units;
        for (int f : chosen)
            if (ctx.faults[f].cls == "DT") units.insert(ctx.faults[f].unit);
        std::vector<int> rest;
        for (auto &st : strata) rest.insert(rest.end(), st.second.begin(), st.second.end());
        for (auto &u : dt_units) {
            if (units.count(u)) continue;
            std::vector<int> pool;
            for (int f : rest)
                if (ctx.faults[f].cls == "DT" && ctx.faults[f].unit == u) pool.push_back(f);
            if (!pool.empty()) take(pick(pool), true);
        }
        while ((int)chosen.size() < ctx.opt.detected && !rest.empty()) take(pick(rest), true);
    }
    size_t drawn_count = chosen.size();
    for (int f : structural) take(f, false);

    // untestable faults, spread over classes and reasons, the reset network's first
    std::vector<int> quiet;
    std::map<std::string, int> quiet_count;
    auto spread = [&](std::map<std::string, std::vector<int>> &pools, int wanted, const std::string &tag) {
        int start = quiet.size();
        for (;;) {
            bool any = false;
            for (auto &c : pools) {
                if ((int)quiet.size() - start >= wanted || c.second.empty()) continue;
                quiet.push_back(pick(c.second));
                quiet_count[c.first + tag]++;
                any = true;
            }
            if (!any || (int)quiet.size() - start >= wanted) break;
        }
    };
    if (ctx.opt.cell.empty()) {
        spread(reset_untestable, std::min(ctx.opt.reset_untestable, ctx.opt.untestable), " (reset network)");
        spread(untestable, ctx.opt.untestable - quiet.size(), "");
    }

    // a structure's untestable fault drawn for every pattern needs no shorter run
    std::set<int> quiet_set(quiet.begin(), quiet.end());
    std::vector<int> structural_all_patterns;
    std::vector<int> structural_first_patterns;
    for (int f : structural_quiet) (quiet_set.count(f) ? structural_all_patterns : structural_first_patterns).push_back(f);
    structural_quiet = structural_first_patterns;

    // jobs: detected faults in their own pattern, the others over every pattern
    std::vector<Job> jobs;
    for (int f : chosen) {
        int p = std::max(0, ctx.faults[f].pattern);
        Job j = unit_job(prog, p, p);
        j.fault = f;
        jobs.push_back(j);
    }

    // Untestable faults on the structures go through the chain test and the first
    // pattern of every capture and reset procedure only, because every pattern
    // for each of them would take longer than the whole sample.
    std::vector<int> spot_patterns{0};
    std::set<std::string> procedures_seen;
    for (size_t p = 1; p < prog.patterns.size(); p++)
        if (procedures_seen.insert(prog.patterns[p].capture_name).second) spot_patterns.push_back(p);
    for (int f : structural_quiet)
        for (int p : spot_patterns) {
            Job j = unit_job(prog, p, p);
            j.fault = f;
            jobs.push_back(j);
        }

    // Segments of consecutive patterns for the untestable faults. The length is the
    // one whose passes, longest first, end soonest on the threads, because a last
    // round with one long pass leaves every other thread idle.
    int captures = prog.patterns.size() - 1;
    for (size_t k = 0; k < jobs.size(); k++) jobs[k].id = k;
    auto passes = make_passes(prog, jobs, true);
    auto makespan = [&](std::vector<long long> costs) {
        std::sort(costs.rbegin(), costs.rend());
        std::vector<long long> load(std::max(1, ctx.opt.threads), 0);
        for (long long c : costs) *std::min_element(load.begin(), load.end()) += c;
        return *std::max_element(load.begin(), load.end());
    };
    std::vector<long long> fixed;
    for (auto &pass : passes) fixed.push_back(pass_cost(prog, pass));
    int length = captures, segments = captures > 0 ? 1 : 0;
    if (!quiet.empty() && captures > 0) {
        long long per_pattern = std::max<long long>(1, prog.vectors / (captures + 1));
        long long q = quiet.size(), best = -1;
        for (int l = 1; l <= captures; l++) {
            std::vector<long long> costs = fixed;
            int full = captures / l, rest = captures % l;
            for (long long k = 0; k < (q * full + 62) / 63; k++) costs.push_back((l + 1) * per_pattern);
            if (rest)
                for (long long k = 0; k < (q + 62) / 63; k++) costs.push_back((rest + 1) * per_pattern);
            for (long long k = 0; k < (q + 62) / 63; k++) costs.push_back(2 * per_pattern);
            long long span = makespan(costs);
            if (best < 0 || span < best) {
                best = span;
                length = l;
            }
        }
        segments = (captures + length - 1) / length;
    }
    std::vector<Job> quiet_jobs;
    for (int f : quiet) {
        Job j = unit_job(prog, 0, 0);
        j.fault = f;
        quiet_jobs.push_back(j);
        for (int a = 1; a <= captures; a += length) {
            Job s = unit_job(prog, a, std::min(captures, a + length - 1));
            s.fault = f;
            quiet_jobs.push_back(s);
        }
    }
    for (size_t k = 0; k < quiet_jobs.size(); k++) quiet_jobs[k].id = jobs.size() + k;
    for (auto &pass : make_passes(prog, quiet_jobs, true)) passes.push_back(pass);
    std::stable_sort(passes.begin(), passes.end(), [&](const std::vector<Job> &a, const std::vector<Job> &b) {
        return pass_cost(prog, a) > pass_cost(prog, b);
    });
    std::vector<std::pair<Job, JobResult>> results;
    run_passes(ctx, passes, results, nullptr);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - t0).count();

    // outcome per fault
    struct Outcome {
        long long definite = 0, unknown = 0;
        std::vector<Mismatch> first;
        std::set<int> patterns;
    };
    std::map<int, Outcome> outcome;
    long long good_bad = 0;
    std::vector<Mismatch> good_mismatches;
    for (auto &r : results) {
        if (r.first.fault < 0) {
            good_bad += r.second.definite + r.second.unknown;
            for (auto &m : r.second.mismatches)
                if (good_mismatches.size() < 20) good_mismatches.push_back(m);
            continue;
        }
        auto &o = outcome[r.first.fault];
        o.definite += r.second.definite;
        o.unknown += r.second.unknown;
        for (auto &m : r.second.mismatches) {
            if (o.first.size() < 20) o.first.push_back(m);
            o.patterns.insert(m.pattern);
        }
    }

    // A detected fault whose pattern shows only unknown values from unknown contents is simulated
    // again in that pattern from every register and latch at 0 and at 1. A fault that makes part of a
    // chain hold or circulate its contents is seen only where those contents are known.
    std::map<int, std::array<JobResult, 2>> from_start;
    {
        std::vector<Job> again;
        for (int f : chosen) {
            const Fault &fault = ctx.faults[f];
            const Outcome &o = outcome[f];
            if (fault.cls != "DT" || o.definite > 0 || o.unknown == 0) continue;
            for (int value = 0; value < 2; value++) {
                int p = std::max(0, fault.pattern);
                Job j = unit_job(prog, p, p);
                j.fault = f;
                j.start = value;
                j.id = again.size();
                again.push_back(j);
            }
        }
        std::vector<std::pair<Job, JobResult>> again_results;
        if (!again.empty()) run_passes(ctx, make_passes(prog, again, true), again_results, nullptr);
        for (auto &r : again_results)
            if (r.first.fault >= 0) from_start[r.first.fault][r.first.start] = r.second;
            else good_bad += r.second.definite + r.second.unknown;
    }
    auto known_starts = [&](int f) {
        auto it = from_start.find(f);
        return it != from_start.end() && it->second[0].definite > 0 && it->second[1].definite > 0;
    };

    // verdict per fault
    auto detect_ok = [&](int f) {
        const Fault &fault = ctx.faults[f];
        const Outcome &o = outcome[f];
        // A chain fault can leave registers unclocked, which three values keep unknown,
        // so an unknown value where the chain test expects one counts as its mismatch.
        return o.definite > 0 || (fault.cls == "DI" && o.unknown > 0) || known_starts(f);
    };
    auto quiet_ok = [&](int f) { return outcome[f].definite == 0; };
    std::map<std::string, std::pair<int, int>> stratum_result, structure_result;   // injected, failed
    for (size_t k = 0; k < chosen.size(); k++) {
        int f = chosen[k];
        const Fault &fault = ctx.faults[f];
        bool ok = detect_ok(f);
        if (k < drawn_count || ctx.opt.cell.empty()) {
            auto &r = stratum_result[fault.cls + " " + fault.reason + " " + procedure(fault)];
            r.first++;
            r.second += !ok;
        }
        auto role = structures.role.find(fault.inst);
        if (role != structures.role.end() && ctx.opt.cell.empty()) {
            auto &r = structure_result[role->second];
            r.first++;
            r.second += !ok;
        }
    }
    std::map<std::string, std::pair<int, int>> structure_quiet_result;
    for (int f : structural_quiet) {
        auto &r = structure_quiet_result[structures.role.at(ctx.faults[f].inst)];
        r.first++;
        r.second += !quiet_ok(f);
    }
    for (int f : structural_all_patterns) {
        auto &r = structure_quiet_result[structures.role.at(ctx.faults[f].inst)];
        r.first++;
        r.second += !quiet_ok(f);
    }

    std::ofstream out(ctx.opt.out + "/inject.txt");
    if (!out) throw Error("cannot write to " + ctx.opt.out);
    char buf[512];
    out << "STIL " << ctx.opt.stil << "\nfault list " << ctx.opt.faults << "\nnetlist " << ctx.opt.netlist
        << "\nseed " << ctx.opt.seed << "\n";
    out << "fault list classes:";
    for (auto &c : class_count) out << " " << c.first << " " << c.second;
    out << "\n";
    std::snprintf(buf, sizeof buf, "simulation %.1f s on %d threads, %zu passes (lane 0 the good machine)\n", seconds,
                  ctx.opt.threads, passes.size());
    out << buf;
    if (!ctx.opt.cell.empty()) out << "detected faults drawn from the outputs of " << ctx.opt.cell << " cells only\n";
    out << "\n";

    if (ctx.opt.cell.empty()) {
        out << "Detected faults drawn by stratum (class, reason, procedure of the pattern named); quota "
            << ctx.opt.per_group << " per capture or reset procedure, " << ctx.opt.per_stratum
            << " per chain test stratum, one DT fault from each of " << dt_units.size() << " units, at least "
            << ctx.opt.detected << " in all\n\n";
        out << "stratum                                      faults  drawn  injected  failed\n";
        for (auto &st : stratum_size) {
            auto r = stratum_result[st.first];
            std::snprintf(buf, sizeof buf, "%-42s %8lld  %5d  %8d  %6d\n", st.first.c_str(), st.second,
                          stratum_drawn[st.first], r.first, r.second);
            out << buf;
        }
        out << "drawn " << drawn_count << ", with the structures below " << chosen.size() << " detected faults\n\n";

        out << "Structures found in the netlist, every fault on them injected: clock gates, mux2 cells whose select\n"
               "comes from the test_mode pad (sorted by what their output reaches through buffers and inverters, a\n"
               "fold read mux takes an SRAM output), the exclusive or in front of each fold read mux, and the collar\n"
               "select (the register behind the select of every mux2 that drives a macro pin, its buffers, and each\n"
               "cell on them whose output reaches a macro pin)\n\n";
        out << "structure              cells  faults by class                   detected  failed  untestable  failed\n";
        for (auto &c : structures.count) {
            std::string classes;
            for (auto &k : structure_classes[c.first]) classes += k.first + " " + std::to_string(k.second) + " ";
            auto r = structure_result[c.first];
            auto q = structure_quiet_result[c.first];
            std::snprintf(buf, sizeof buf, "%-21s %6d  %-32s  %8d  %6d  %10d  %6d\n", c.first.c_str(), c.second,
                          classes.c_str(), r.first, r.second, q.first, q.second);
            out << buf;
        }
        for (auto &c : structures.count) {
            if (c.first == "clock gate") continue;
            out << c.first << ":";
            int shown = 0;
            for (auto &r : structures.role)
                if (r.second == c.first && shown++ < 12) out << " " << ctx.netlist.instances[r.first].name;
            if (shown > 12) out << " and " << shown - 12 << " more";
            out << "\n";
        }
        out << "detected faults on them in their own pattern (DI in the chain test); the others in the chain test\n"
               "and the first pattern of each procedure (";
        for (size_t k = 0; k < spot_patterns.size(); k++)
            out << (k ? ", " : "") << spot_patterns[k];
        out << "), or over every pattern where drawn below, and none may give a definite mismatch\n\n";
    }
    out << "untestable faults injected:";
    for (auto &c : quiet_count) out << " " << c.first << " " << c.second;
    if (quiet_count.empty()) out << " none";
    out << ", each over every pattern in " << (captures > 0 && !quiet.empty() ? segments : 0)
        << " segments and the chain test\n";
    long long reset_pool = 0;
    for (auto &c : reset_untestable) reset_pool += c.second.size() + quiet_count[c.first + " (reset network)"];
    out << "untestable faults on the reset network (clear and preset cones) in the fault list: " << reset_pool << "\n\n";

    int deviations = 0;
    out << "instance pin stuck class pattern unit set | expected | outcome\n";
    auto line = [&](int f, int mode) {
        const Fault &fault = ctx.faults[f];
        const Outcome &o = outcome[f];
        bool ok = mode == 0 ? detect_ok(f) : quiet_ok(f);
        std::string result;
        if (mode == 0)
            result = o.definite ? "mismatch"
                     : from_start.count(f)
                         ? std::string("only unknown values at strobes; from every register at 0 ") +
                               (from_start[f][0].definite ? "mismatch" : "no mismatch") + ", at 1 " +
                               (from_start[f][1].definite ? "mismatch" : "no mismatch")
                     : o.unknown ? "only unknown values at strobes" : "no mismatch";
        else
            // an unknown value only says that detection depends on a state the patterns leave open
            result = o.definite ? "mismatch" : o.unknown ? "unknown values at strobes, no definite mismatch" : "no mismatch";
        if (!ok) deviations++;
        auto role = structures.role.find(fault.inst);
        std::string set = role != structures.role.end() ? role->second : mode == 2 ? "untestable" : "sample";
        for (auto &ch : set)
            if (ch == ' ') ch = '_';
        std::string expected = mode == 0 ? "mismatch in " + pattern_name(std::max(0, fault.pattern))
                               : mode == 1 ? "no mismatch in the procedures' first patterns"
                                           : "no mismatch";
        out << fault.instance << " " << fault.pin << " " << fault.stuck << " " << fault.cls << " "
            << (fault.pattern >= 0 ? std::to_string(fault.pattern) : "-") << " " << fault.unit << " " << set
            << " | " << expected << " | " << result << (ok ? "" : "  DEVIATION") << "\n";
        if (o.definite || o.unknown)
            out << "    " << o.definite << " definite and " << o.unknown << " unknown at strobes, first: "
                << mismatch_text(o.first[0]) << "\n";
        if (!o.patterns.empty()) {
            out << "    patterns with mismatches:";
            int shown = 0;
            for (int p : o.patterns)
                if (shown++ < 10) out << " " << p;
            if (o.patterns.size() > 10) out << " and " << o.patterns.size() - 10 << " more";
            out << "\n";
        }
        for (size_t k = 0; k < o.first.size(); k++)
            if (o.first[k].seen != 'X') {
                out << "    first definite: " << mismatch_text(o.first[k]) << "\n";
                break;
            }
    };
    for (int f : chosen) line(f, 0);
    for (int f : structural_quiet) line(f, 1);
    for (int f : quiet) line(f, 2);
    if (good_bad) {
        out << "\ngood machine mismatches: " << good_bad << "\n";
        for (auto &m : good_mismatches) out << "  " << mismatch_text(m) << "\n";
    }
    bool enough = (int)drawn_count >= std::min<long long>(ctx.opt.detected, class_count["DT"] + class_count["DI"]) &&
                  !chosen.empty();
    if (!ctx.opt.cell.empty()) enough = drawn_count > 0;
    bool found = !ctx.opt.cell.empty() || !structures.role.empty();
    bool pass = deviations == 0 && good_bad == 0 && enough && found;
    out << "\ndetected faults that show a definite mismatch only from known starts (every register and latch at 0,\n"
           "then at 1), and do so from both: ";
    {
        int both = 0;
        for (auto &fs : from_start) both += known_starts(fs.first);
        out << both << " of " << from_start.size() << " simulated again\n";
    }
    out << deviations << " deviations\n";
    if (!enough) out << "too few detected faults to inject\n";
    if (!found) out << "no clock gate, test_mode mux or scan pad found\n";
    out << (pass ? "PATTERNS INJECT PASS\n" : "PATTERNS INJECT FAIL\n");
    log << "injected " << chosen.size() << " detected (" << drawn_count << " drawn), " << structural_quiet.size()
        << " untestable on the structures and " << quiet.size() << " untestable over every pattern, " << deviations
        << " deviations, good machine mismatches " << good_bad << ", " << seconds << " s\n";
    return pass ? 0 : 1;
}

// Every implied fault on a shift clock in the chain test, once from all registers at 0 and once
// from all at 1. A stuck clock leaves its registers at their power-up value, which three values
// keep unknown, so only a definite mismatch from both starts shows that the fault fails on a tester.
int starts(Context &ctx, std::ostream &log) {
    const Program &prog = ctx.program;
    auto t0 = std::chrono::steady_clock::now();
    ctx.faults = read_faults(ctx.opt.faults, ctx.netlist);
    std::vector<int> chosen;
    for (size_t i = 0; i < ctx.faults.size(); i++)
        if (ctx.faults[i].cls == "DI" && ctx.faults[i].reason == "chain_test:clock") chosen.push_back(i);
    std::vector<Job> jobs;
    for (int f : chosen)
        for (int value = 0; value < 2; value++) {
            Job j = unit_job(prog, 0, 0);
            j.fault = f;
            j.start = value;
            j.id = jobs.size();
            jobs.push_back(j);
        }
    auto passes = make_passes(prog, jobs, true);
    std::vector<std::pair<Job, JobResult>> results;
    run_passes(ctx, passes, results, nullptr);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - t0).count();

    // outcome per fault and start value
    std::map<int, std::array<JobResult, 2>> outcome;
    long long good_bad = 0;
    for (auto &r : results) {
        if (r.first.fault < 0) {
            good_bad += r.second.definite + r.second.unknown;
            continue;
        }
        outcome[r.first.fault][r.first.start] = r.second;
    }
    std::ofstream out(ctx.opt.out + "/clock_starts.txt");
    if (!out) throw Error("cannot write to " + ctx.opt.out);
    out << "STIL " << ctx.opt.stil << "\nfault list " << ctx.opt.faults << "\nnetlist " << ctx.opt.netlist << "\n";
    char buf[256];
    std::snprintf(buf, sizeof buf, "simulation %.1f s on %d threads, %zu passes (lane 0 the good machine)\n", seconds,
                  ctx.opt.threads, passes.size());
    out << buf << "\nDI chain_test:clock faults in the chain test from every register at 0 and at 1: " << chosen.size()
        << "\n\n";
    long long failing[2] = {0, 0}, unknown_only[2] = {0, 0};
    int deviations = 0;
    for (int f : chosen) {
        const Fault &fault = ctx.faults[f];
        bool ok = true;
        std::string text;
        for (int value = 0; value < 2; value++) {
            const JobResult &r = outcome[f][value];
            failing[value] += r.definite > 0;
            unknown_only[value] += r.definite == 0 && r.unknown > 0;
            ok &= r.definite > 0;
            text += " | from " + std::to_string(value) + ": " + std::to_string(r.definite) + " definite, " +
                    std::to_string(r.unknown) + " unknown" +
                    (r.mismatches.empty() ? std::string() : ", first " + mismatch_text(r.mismatches[0]));
        }
        if (!ok) {
            deviations++;
            out << fault.instance << " " << fault.pin << " " << fault.stuck << " " << fault.cls << " " << fault.reason
                << text << "  DEVIATION\n";
        }
    }
    for (int value = 0; value < 2; value++)
        out << "from " << value << ": " << failing[value] << " with a definite mismatch, " << unknown_only[value]
            << " with unknown values only\n";
    if (good_bad) out << "good machine mismatches: " << good_bad << "\n";
    bool pass = deviations == 0 && good_bad == 0 && !chosen.empty();
    if (chosen.empty()) out << "no DI chain_test:clock fault in the fault list\n";
    out << deviations << " deviations\n" << (pass ? "PATTERNS STARTS PASS\n" : "PATTERNS STARTS FAIL\n");
    log << "clock faults " << chosen.size() << ", " << deviations << " deviations, " << seconds << " s\n";
    return pass ? 0 : 1;
}

void usage() {
    std::cerr << "usage: patsim check|power|inject|starts --netlist V --stil F --chains C --liberty L [--liberty L]\n"
                 "       [--blackbox LIB] [--faults F] [--seed N] [--detected N] [--untestable N] [--reset-untestable N]\n"
                 "       [--per-stratum N] [--per-group N] [--cell NAME]\n"
                 "       [--threads N] --out DIR\n";
}

}  // namespace

int main(int argc, char **argv) {
    Options opt;
    if (argc < 2) {
        usage();
        return 2;
    }
    opt.mode = argv[1];
    for (int i = 2; i < argc; i++) {
        std::string a = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) throw Error("missing value for " + a);
            return argv[++i];
        };
        try {
            if (a == "--netlist") opt.netlist = value();
            else if (a == "--stil") opt.stil = value();
            else if (a == "--chains") opt.chains = value();
            else if (a == "--faults") opt.faults = value();
            else if (a == "--out") opt.out = value();
            else if (a == "--liberty") opt.liberty.push_back(value());
            else if (a == "--blackbox") opt.blackbox.push_back(value());
            else if (a == "--threads") opt.threads = std::stoi(value());
            else if (a == "--seed") opt.seed = std::stoull(value());
            else if (a == "--detected") opt.detected = std::stoi(value());
            else if (a == "--untestable") opt.untestable = std::stoi(value());
            else if (a == "--reset-untestable") opt.reset_untestable = std::stoi(value());
            else if (a == "--per-stratum") opt.per_stratum = std::stoi(value());
            else if (a == "--per-group") opt.per_group = std::stoi(value());
            else if (a == "--cell") opt.cell = value();
            else {
                usage();
                return 2;
            }
        } catch (const std::exception &e) {
            std::cerr << "patsim: " << e.what() << "\n";
            return 2;
        }
    }
    if (opt.mode != "check" && opt.mode != "power" && opt.mode != "inject" && opt.mode != "starts") {
        usage();
        return 2;
    }
    try {
        auto t0 = std::chrono::steady_clock::now();
        Library lib;
        for (auto &l : opt.liberty) lib.read(l, false);
        for (auto &l : opt.blackbox) lib.read(l, true);
        Netlist netlist;
        netlist.read(opt.netlist, lib);
        Design design(netlist);
        Stil stil;
        stil.read(opt.stil);
        Program program = analyse(stil);
        auto chains = read_chains(opt.chains);
        double load_s = std::chrono::duration<double>(std::chrono::steady_clock::now() - t0).count();
        std::cerr << "patsim: " << netlist.instances.size() << " cells, " << netlist.physical
                  << " physical-only skipped, " << design.flops.size() << " flops, " << netlist.net_names.size()
                  << " nets, " << std::count(design.eager.begin(), design.eager.end(), 1)
                  << " cells in clock and reset cones, " << stil.pattern.size() << " pattern statements, read in " << load_s << " s\n";

        Context ctx{opt, netlist, design, stil, program};

        // signals against ports
        for (size_t s = 0; s < stil.signals.size(); s++) {
            auto it = netlist.port_dir.find(stil.signals[s]);
            if (it == netlist.port_dir.end()) throw Error("STIL signal " + stil.signals[s] + " is not a port");
            if ((it->second == 0) != (stil.direction[s] == 'I'))
                throw Error("STIL signal " + stil.signals[s] + " has the wrong direction");
            ctx.signal_net.push_back(netlist.net_index.at(stil.signals[s]));
        }
        for (auto &p : netlist.ports)
            if (!stil.signal_index.count(p)) throw Error("port " + p + " is not a STIL signal");

        // chains of the STIL against the chain description
        if (stil.chains.size() != chains.size())
            throw Error("STIL has " + std::to_string(stil.chains.size()) + " scan chains, the description " +
                        std::to_string(chains.size()));
        ctx.clock_group.assign(stil.signals.size(), -1);
        ctx.group_size.assign(4, 0);
        for (size_t k = 0; k < chains.size(); k++) {
            const ScanChain &sc = stil.chains[k];
            const ChainInfo &ci = chains[k];
            if (sc.length != ci.length || (int)sc.cells.size() != ci.length)
                throw Error("scan chain " + sc.name + ": length differs from the description's chain " +
                            std::to_string(k));
            for (int c = 0; c < ci.length; c++)
                if (sc.cells[c] != ci.cells[c])
                    throw Error("scan chain " + sc.name + " cell " + std::to_string(c) + " is " + sc.cells[c] +
                                ", the description has " + ci.cells[c]);
            if (ci.group < 0 || ci.group > 3) throw Error("chain " + std::to_string(k) + ": group out of range");
            auto clk = stil.signal_index.find(sc.clock);
            if (clk == stil.signal_index.end()) throw Error("scan chain " + sc.name + ": unknown clock");
            ctx.clock_group[clk->second] = ci.group;
            ctx.group_size[ci.group] += ci.length;
            for (auto &cell : ci.cells) {
                auto it = netlist.instance_index.find(cell);
                if (it == netlist.instance_index.end()) throw Error("scan cell " + cell + " not in the netlist");
                if (netlist.instances[it->second].type->kind != CellType::FLOP)
                    throw Error("scan cell " + cell + " is not a flop");
                const_cast<Design &>(design).flop_group[it->second] = ci.group;
            }
        }
        int off_chain = 0;
        for (int f : design.flops) off_chain += design.flop_group[f] < 0;
        if (off_chain) std::cerr << "patsim: " << off_chain << " flops on no chain\n";

        if (opt.out.empty()) throw Error("no --out folder");
        ctx.power = opt.mode == "power";
        int status = opt.mode == "inject"   ? inject(ctx, std::cerr)
                     : opt.mode == "starts" ? starts(ctx, std::cerr)
                                            : check(ctx, std::cerr);
        double total = std::chrono::duration<double>(std::chrono::steady_clock::now() - t0).count();
        std::fprintf(stderr, "patsim: %s run time %.1f s (reading %.1f s)\n", opt.mode.c_str(), total, load_s);
        return status;
    } catch (const std::exception &e) {
        std::cerr << "patsim: error: " << e.what() << "\n";
        return 2;
    }
}
