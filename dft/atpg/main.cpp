// Command line, fault crediting, fault list and report
#include "output.h"

#include <algorithm>
#include <chrono>
#include <cstring>
#include <fstream>
#include <iomanip>
#include <iostream>
#include <set>
#include <sstream>
#include <sys/stat.h>

namespace {

void usage() {
    std::cerr << "usage: atpg --netlist V --chains TXT --liberty LIB [--liberty LIB...] --output DIR\n"
                 "            [--constant PORT=VALUE...] [--scan-enable PORT] [--threads N] [--seed N]\n"
                 "            [--fill adjacent|random] [--target PERCENT] [--conflicts N] [--compaction N]\n"
                 "            [--random-batches N] [--attempt 1|2|3] [--attempts FILE] [--reset PORT] [--no-reset-patterns]\n"
                 "            [--require-target] [--memory-test-pins CELL:PIN,PIN...] [--chain-window N] [--shift-patterns N] [--expected FILE] [--plant-error [--plant-cell CELL]]\n";
}

Options parse_options(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                throw Fatal("option " + arg + " needs a value");
            return argv[++i];
        };
        if (arg == "--netlist")
            options.netlist = value();
        else if (arg == "--chains")
            options.chains = value();
        else if (arg == "--liberty")
            options.liberty.push_back(value());
        else if (arg == "--output")
            options.output = value();
        else if (arg == "--threads")
            options.threads = std::stoi(value());
        else if (arg == "--seed")
            options.seed = std::stoull(value());
        else if (arg == "--fill")
            options.fill = value();
        else if (arg == "--target")
            options.target = std::stod(value());
        else if (arg == "--conflicts")
            options.conflict_limit = std::stoi(value());
        else if (arg == "--compaction")
            options.compaction_faults = std::stoi(value());
        else if (arg == "--random-batches")
            options.random_batches = std::stoi(value());
        else if (arg == "--binary-sat")
            options.three_valued = false;
        else if (arg == "--random-toggle")
            options.random_toggle = std::stod(value());
        else if (arg == "--random-stop")
            options.random_stop = std::stoi(value());
        else if (arg == "--no-reverse-compaction")
            options.reverse_compaction = false;
        else if (arg == "--stil-name")
            options.stil_name = value();
        else if (arg == "--attempt")
            options.attempt = value();
        else if (arg == "--attempts")
            options.attempts_file = value();
        else if (arg == "--reset")
            options.reset_port = value();
        else if (arg == "--no-reset-patterns")
            options.reset_patterns = false;
        else if (arg == "--require-target")
            options.require_target = true;
        else if (arg == "--memory-test-pins") {
            std::string text = value();
            size_t colon = text.find(':');
            if (colon == std::string::npos || colon + 1 == text.size())
                throw Fatal("--memory-test-pins takes CELL:PIN,PIN..., not " + text);
            std::vector<std::string> pins;
            std::istringstream list(text.substr(colon + 1));
            std::string pin;
            while (std::getline(list, pin, ','))
                pins.push_back(pin);
            options.memory_test_pins.push_back({text.substr(0, colon), pins});
        }
        else if (arg == "--chain-cache")
            options.chain_cache = value();
        else if (arg == "--chain-window")
            options.chain_window = std::stoi(value());
        else if (arg == "--shift-patterns")
            options.shift_patterns = std::stoi(value());
        else if (arg == "--settings-label")
            options.settings_label = value();
        else if (arg == "--settings")
            options.settings_file = value();
        else if (arg == "--expected")
            options.expected = value();
        else if (arg == "--scan-enable")
            options.scan_enable = value();
        else if (arg == "--plant-error")
            options.plant_error = true;
        else if (arg == "--plant-cell")
            options.plant_cell = value();
        else if (arg == "--constant") {
            std::string text = value();
            size_t eq = text.find('=');
            if (eq == std::string::npos || (text.substr(eq + 1) != "0" && text.substr(eq + 1) != "1"))
                throw Fatal("--constant takes PORT=0 or PORT=1, not " + text);
            options.constants.push_back({text.substr(0, eq), std::stoi(text.substr(eq + 1))});
        } else {
            usage();
            throw Fatal("unknown option " + arg);
        }
    }
    if (options.netlist.empty() || options.chains.empty() || options.liberty.empty()) {
        usage();
        throw Fatal("--netlist, --chains and --liberty are required");
    }
    if (options.fill != "adjacent" && options.fill != "random")
        throw Fatal("fill must be adjacent or random");
    if (options.threads < 1)
        throw Fatal("--threads must be at least 1");
    if (options.attempt != "1" && options.attempt != "2" && options.attempt != "3")
        throw Fatal("--attempt takes 1, 2 or 3, not " + options.attempt);
    if (options.attempts_file.empty())
        options.attempts_file = options.output + "/attempts.txt";
    if (options.settings_file.empty())
        options.settings_file = options.output + "/settings.txt";
    return options;
}

std::string percent(long part, long whole) {
    std::ostringstream s;
    s << std::fixed << std::setprecision(3) << (whole ? 100.0 * part / whole : 0.0);
    return s.str();
}

// Two decimals, cut rather than rounded, so a figure is never shown above its value
std::string percent_floor(long part, long whole) {
    long scaled = whole ? (long)((__int128)part * 1000000 / whole) : 0;
    std::ostringstream s;
    s << scaled / 10000 << "." << std::setw(4) << std::setfill('0') << scaled % 10000;
    return s.str();
}

// Keeps one line per key in a small record file, replacing the key's earlier line
std::vector<std::string> record_line(const std::string &path, const std::string &key, const std::string &line) {
    std::vector<std::string> lines;
    {
        std::ifstream in(path);
        std::string text;
        while (std::getline(in, text))
            if (text.rfind(key + ":", 0) != 0)
                lines.push_back(text);
    }
    lines.push_back(key + ": " + line);
    std::sort(lines.begin(), lines.end());
    std::ofstream out(path);
    for (auto &l : lines)
        out << l << "\n";
    if (!out)
        throw Fatal("error writing " + path);
    return lines;
}

} // namespace

int main(int argc, char **argv) {
    auto started = std::chrono::steady_clock::now();
    Options options;
    try {
        options = parse_options(argc, argv);
        mkdir(options.output.c_str(), 0755);
        Circuit circuit;

        // Inputs
        std::vector<std::pair<std::string, std::string>> checksums;
        for (auto &path : options.liberty) {
            read_liberty(path, circuit.library);
            checksums.push_back({path, sha256_file(path)});
        }
        read_verilog(options.netlist, circuit.netlist);
        checksums.push_back({options.netlist, sha256_file(options.netlist)});
        std::vector<ChainDescription> described;
        read_chains(options.chains, described, circuit.group_clocks);
        checksums.push_back({options.chains, sha256_file(options.chains)});
        circuit.groups = (int)circuit.group_clocks.size();
        for (auto &d : described) {
            Chain chain;
            chain.index = d.index;
            chain.group = d.group;
            chain.scan_in_port = d.scan_in;
            chain.scan_out_port = d.scan_out;
            circuit.chains.push_back(chain);
        }
        std::cerr << "atpg: read " << circuit.netlist.instances.size() << " instances\n";

        build_circuit(circuit, options);
        circuit.memory_test_pins = options.memory_test_pins;

        // Traced chains against the description
        std::vector<std::string> orientation;
        for (size_t c = 0; c < circuit.chains.size(); c++) {
            auto &chain = circuit.chains[c];
            auto &d = described[c];
            std::vector<std::string> traced;
            for (int f : chain.flops)
                traced.push_back(circuit.netlist.instances[circuit.flops[f].instance].name);
            bool forward = traced == d.cells;
            std::vector<std::string> reversed(d.cells.rbegin(), d.cells.rend());
            bool backward = traced == reversed;
            if (!forward && !backward) {
                size_t k = 0;
                while (k < traced.size() && k < d.cells.size() && traced[k] == d.cells[k])
                    k++;
                throw Fatal("chain " + std::to_string(c) + " traced from its scan-in differs from the description: " +
                            std::to_string(traced.size()) + " cells traced, " + std::to_string(d.cells.size()) +
                            " described, first difference at position " + std::to_string(k) + " (" +
                            (k < traced.size() ? traced[k] : "end") + " against " + (k < d.cells.size() ? d.cells[k] : "end") + ")");
            }
            orientation.push_back(forward ? "first entry next to scan-in" : "last entry next to scan-in");
            if (orientation.back() != orientation.front())
                throw Fatal("chain " + std::to_string(c) + " traced from its scan-in differs from the description: its list runs " +
                            orientation.back() + ", chain " + std::to_string(circuit.chains.front().index) + "'s runs " +
                            orientation.front());
            for (int f : chain.flops)
                if (circuit.flops[f].group != chain.group)
                    throw Fatal("chain " + std::to_string(c) + " of group " + std::to_string(chain.group) + " holds " +
                                circuit.netlist.instances[circuit.flops[f].instance].name + ", clocked by " +
                                circuit.group_clocks[circuit.flops[f].group]);
        }
        std::cerr << "atpg: " << circuit.flops.size() << " flops, " << circuit.nodes.size() << " nodes, " << circuit.levels
                  << " levels\n";

        // The chain test simulation depends only on the program, the inputs, the constants and the window
        std::string cache_key = sha256_file("/proc/self/exe") + " window " + std::to_string(options.chain_window) +
                                " reset " + options.reset_port + " scan_enable " + options.scan_enable;
        for (auto &[path, sum] : checksums)
            cache_key += " " + sum;
        for (auto &[name, value] : circuit.constants)
            cache_key += " " + name + "=" + std::to_string(value);
        ChainTestStats chain_stats;
        confirm_implied(circuit, options.threads, options.chain_window, options.chain_cache, cache_key, chain_stats);
        std::cerr << "atpg: chain test simulation confirms " << chain_stats.confirmed << " of " << chain_stats.candidates
                  << " data-dependent implied faults\n";

        classify_structural(circuit);
        for (auto &[cell, pins] : options.memory_test_pins)
            for (auto &pin : pins) {
                long found = 0;
                for (auto &site : circuit.sites) {
                    const CellDef &def = circuit.cell_of(site.instance);
                    const std::string &name = def.pins[site.pin].name;
                    found += def.name == cell && !site.output && name.substr(0, name.find('[')) == pin;
                }
                if (!found)
                    throw Fatal("--memory-test-pins names " + cell + " " + pin + ", which no instance has as an input");
            }

        // Patterns
        std::vector<Pattern> patterns;
        GenerationStats stats;
        generate_patterns(circuit, options, patterns, stats);

        // Credit every fault from the final patterns, in file order
        auto &faults = circuit.faults;
        std::vector<int> class_target(faults.size(), -1), targets;
        // The planted error also reopens the untestable faults on the chosen cell's outputs
        auto planted = [&](size_t f) {
            const Site &site = circuit.sites[f / 2];
            return options.plant_error && site.output && circuit.cell_of(site.instance).name == options.plant_cell &&
                   (faults[f].cls == AU || faults[f].cls == SU || faults[f].cls == RE || faults[f].cls == BL);
        };
        for (size_t f = 0; f < faults.size(); f++) {
            if (faults[f].cls != Unclassified && faults[f].cls != UD && !planted(f))
                continue;
            int rep = faults[f].representative;
            if (class_target[rep] < 0) {
                class_target[rep] = (int)f;
                targets.push_back((int)f);
            }
        }
        std::vector<int> detections(faults.size(), -1);
        simulate_patterns(circuit, patterns, 1, targets, options.threads, options.plant_error, options.plant_cell, detections);
        for (size_t f = 0; f < faults.size(); f++) {
            if (faults[f].cls != Unclassified && faults[f].cls != UD && !planted(f))
                continue;
            int target = class_target[faults[f].representative];
            if (detections[target] >= 0) {
                faults[f].cls = DT;
                faults[f].pattern = detections[target];
                faults[f].reason = "-";
            } else if (faults[f].cls == Unclassified) {
                faults[f].cls = UD;
                faults[f].reason = "not_detected";
            }
        }

        ResetShiftStats reset_shift;
        confirm_after_reset(circuit, patterns, options.threads, options.shift_patterns, options.conflict_limit * 5,
                            options.random_toggle, options.seed, reset_shift);
        std::cerr << "atpg: shift after the reset pulse detects " << reset_shift.unload + reset_shift.later << " of "
                  << reset_shift.candidates << " scan enable faults that the chain test did not; " << reset_shift.proven
                  << " proven to change no shift edge, " << reset_shift.own_patterns << " detected by loads of their own, "
                  << reset_shift.open << " open\n";

        // Scan enable faults that neither the chain test nor the loads after
        // the reset pattern show were found by no pattern, and nothing proves
        // them untestable, so they stay undetected
        for (size_t f = 0; f < faults.size(); f++)
            if (circuit.returned[f] && faults[f].cls == AU) {
                faults[f].cls = UD;
                faults[f].reason = "chain_test_undetected";
            }

        std::vector<Response> responses;
        compute_responses(circuit, patterns, responses);
        StilSettings settings{options.netlist, options.fill, options.seed};
        StilCounts counts;
        write_stil(circuit, patterns, responses, settings, options.output + "/" + options.stil_name, counts);

        // Unknowns at observed points
        long unknown_outputs = 0, unknown_flops = 0, unknown_after_reset = 0;
        std::set<std::string> unknown_examples;
        for (size_t p = 0; p < patterns.size(); p++) {
            if (patterns[p].reset) {
                for (auto v : responses[p].flops)
                    unknown_after_reset += v == 2;
                continue;
            }
            for (size_t o = 0; o < responses[p].outputs.size(); o++)
                if (responses[p].outputs[o] == 'X') {
                    unknown_outputs++;
                    if (unknown_examples.size() < 5)
                        unknown_examples.insert(circuit.nets[circuit.outputs[o]].name);
                }
            for (size_t f = 0; f < circuit.flops.size(); f++)
                if (responses[p].flops[f] == 2 && circuit.flops[f].group == patterns[p].group && circuit.flops[f].observed) {
                    unknown_flops++;
                    if (unknown_examples.size() < 5)
                        unknown_examples.insert(circuit.netlist.instances[circuit.flops[f].instance].name);
                }
        }

        // Counts
        long total = (long)faults.size();
        std::map<FaultClass, long> by_class, collapsed_by_class;
        std::set<int> representatives;
        for (size_t f = 0; f < faults.size(); f++) {
            by_class[faults[f].cls]++;
            if (representatives.insert(faults[f].representative).second)
                collapsed_by_class[faults[faults[f].representative].cls]++;
        }
        long collapsed = (long)representatives.size();
        long detected = by_class[DT] + by_class[DI];
        long testable = total - by_class[TI] - by_class[BL] - by_class[UU] - by_class[RE];
        long collapsed_detected = collapsed_by_class[DT] + collapsed_by_class[DI];
        long collapsed_testable = collapsed - collapsed_by_class[TI] - collapsed_by_class[BL] - collapsed_by_class[UU] -
                                  collapsed_by_class[RE];
        double test_coverage = testable ? 100.0 * detected / testable : 0;
        bool met = test_coverage >= options.target;

        // Scan-unobservable faults stay in the official figure's denominator; the figure without them is reported beside it
        long unobservable = by_class[SU];
        long scan_reach = testable - unobservable;
        long memory_tested = 0;
        for (size_t f = 0; f < faults.size(); f++)
            memory_tested += faults[f].cls == SU && circuit.memory_test[f];
        long undetected = by_class[UD];
        double run_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();

        // Fault list
        std::string faults_path = options.output + "/faults.txt";
        std::ofstream list(faults_path);
        list << "# Stuck-at faults of " << circuit.netlist.module << ", one line per uncollapsed fault\n";
        list << "# netlist " << options.netlist << "\n";
        list << "# patterns " << options.stil_name << ": 0 is the chain test, 1 to " << patterns.size()
             << " are capture and reset patterns in file order\n";
        list << "# columns: instance pin stuck_value class first_pattern unit reason\n";
        list << "# faults " << total << " collapsed " << collapsed << " test_coverage " << percent_floor(detected, testable)
             << " fault_coverage " << percent_floor(detected, total) << "\n";
        for (size_t f = 0; f < faults.size(); f++) {
            const Site &site = circuit.sites[f / 2];
            const Fault &fault = faults[f];
            list << circuit.netlist.instances[site.instance].name << " " << circuit.cell_of(site.instance).pins[site.pin].name << " "
                 << f % 2 << " " << class_name(fault.cls) << " " << (fault.pattern >= 0 ? std::to_string(fault.pattern) : "-")
                 << " " << circuit.unit_of(site.instance) << " " << fault.reason << "\n";
        }
        list.close();
        if (!list)
            throw Fatal("error writing " + faults_path);

        // Coverage attempts, one line each
        std::ostringstream attempt_line;
        static const char *aims[] = {"", "baseline, SRAM outputs free in SAT", "three-valued SAT at the SRAM outputs",
                                     "reset patterns for the reset network"};
        attempt_line << aims[std::stoi(options.attempt)] << " (" << (options.three_valued ? "three-valued" : "binary")
                     << " SAT, " << (circuit.reset_net >= 0 && options.reset_patterns ? "reset patterns" : "no reset patterns")
                     << (options.plant_error ? ", planted error" : "") << ") -> test coverage " << percent_floor(detected, testable)
                     << "%, without SU in the denominator " << percent_floor(detected, scan_reach) << "%, AU " << by_class[AU] << ", SU " << unobservable
                     << ", UD " << undetected << ", " << counts.patterns << " patterns, " << std::fixed << std::setprecision(1)
                     << run_seconds << " s";
        auto attempt_lines = record_line(options.attempts_file, "attempt " + options.attempt, attempt_line.str());
        std::vector<std::string> setting_lines;
        if (!options.settings_label.empty()) {
            std::ostringstream line;
            line << "fill " << options.fill << ", compaction " << options.compaction_faults << ", reverse-order "
                 << (options.reverse_compaction ? "on" : "off") << ", random stop " << options.random_stop << ", random toggle "
                 << options.random_toggle << " -> " << counts.patterns << " patterns, shift toggling mean";
            for (int g = 0; g < circuit.groups; g++)
                line << (g ? "/" : " ") << std::setprecision(1) << std::fixed << 100 * counts.mean_toggle[g];
            line << "% peak";
            for (int g = 0; g < circuit.groups; g++)
                line << (g ? "/" : " ") << 100 * counts.peak_toggle[g];
            line << "%, test coverage " << percent_floor(detected, testable) << "%";
            setting_lines = record_line(options.settings_file, options.settings_label, line.str());
        } else {
            std::ifstream in(options.settings_file);
            std::string text;
            while (std::getline(in, text))
                setting_lines.push_back(text);
        }

        // Report
        std::ofstream report(options.output + "/report.txt");
        report << "Stuck-at ATPG of " << circuit.netlist.module << "\n\n";
        report << "Inputs (SHA-256)\n";
        for (auto &[path, sum] : checksums)
            report << "  " << sum << "  " << path << "\n";
        report << "\nSettings\n";
        report << "  attempt " << options.attempt << "\n  seed " << options.seed << "\n  fill " << options.fill
               << " (scan cells in shift order; free primary inputs 0)" << "\n  threads " << options.threads
               << "\n  SAT conflict limit " << options.conflict_limit << " (primary), " << options.conflict_limit / 10
               << " (merged), " << options.conflict_limit * 5 << " (redundancy proof)\n  dynamic compaction: up to "
               << options.compaction_faults << " faults tried per pattern\n  reverse-order compaction "
               << (options.reverse_compaction ? "on" : "off") << "\n  random phase: up to " << options.random_batches
               << " batches of 64, until two batches find fewer than " << options.random_stop
               << " new faults each; neighbouring scan cells differ with probability " << options.random_toggle
               << "\n  SAT at SRAM outputs: "
               << (options.three_valued ? "three-valued (a test must hold for any SRAM output value)" : "binary (SRAM outputs free)")
               << "\n";
        report << "  reset patterns: " << (circuit.reset_net >= 0 && options.reset_patterns ? options.reset_port + " pulsed low after a load" : "none")
               << "\n  chain test simulation window " << options.chain_window << " edges, then the whole load\n";
        if (options.plant_error)
            report << "  PLANTED ERROR: faults on the output of every " << options.plant_cell
                   << " are credited wherever excited, masked or not\n";
        report << "  capture constants:";
        for (auto &[name, value] : circuit.constants)
            report << " " << name << "=" << value;
        report << " " << circuit.scan_enable << "=0, scan clocks 0 before the pulse\n";
        report << "  run time " << std::fixed << std::setprecision(1) << run_seconds << " s (random phase " << stats.random_seconds
               << " s, deterministic phase " << stats.deterministic_seconds << " s, reverse-order compaction "
               << stats.compaction_seconds << " s)\n";

        report << "\nDesign\n";
        report << "  instances " << circuit.netlist.instances.size() << ", with signal pins ";
        {
            std::set<int> with_pins;
            for (auto &site : circuit.sites)
                with_pins.insert(site.instance);
            report << with_pins.size();
        }
        report << ", signal pins " << circuit.sites.size() << ", flops " << circuit.flops.size() << ", black-box outputs "
               << circuit.blackbox_outputs.size() << "\n";
        for (size_t c = 0; c < circuit.chains.size(); c++) {
            auto &chain = circuit.chains[c];
            report << "  chain " << chain.index << ": group " << chain.group << " (" << circuit.group_clocks[chain.group] << "), "
                   << chain.scan_in_port << " -> " << chain.scan_out_port << ", " << chain.flops.size()
                   << " cells, traced and matching the description (" << orientation[c] << ")\n";
        }
        std::map<int, int> gated_by_group, flops_by_group;
        int falling = 0;
        for (auto &flop : circuit.flops) {
            flops_by_group[flop.group]++;
            if (!flop.clock_gates.empty())
                gated_by_group[flop.group]++;
            if (flop.inverted_clock)
                falling++;
        }
        for (int g = 0; g < circuit.groups; g++)
            report << "  group " << g << ": " << flops_by_group[g] << " flops, " << gated_by_group[g] << " behind clock gates\n";
        report << "  falling-edge flops in test mode: " << falling << (falling ? " (their capture is masked)" : "") << "\n";
        for (auto &w : circuit.warnings)
            report << "  warning: " << w << "\n";
        if (circuit.reset_net >= 0) {
            report << "  clear pins following " << options.reset_port << " in test mode: "
                   << circuit.clear_pins - circuit.clear_pins_tied - (long)circuit.clear_exceptions.size() << " of "
                   << circuit.clear_pins << ", tied inactive (registers without a reset) " << circuit.clear_pins_tied
                   << ", other " << circuit.clear_exceptions.size() << "\n";
            for (size_t k = 0; k < circuit.clear_exceptions.size() && k < 20; k++)
                report << "    not following: " << circuit.clear_exceptions[k] << "\n";
        }
        report << "  unknown values at observed points: " << unknown_outputs << " output strobes, " << unknown_flops
               << " captured flop values";
        for (auto &e : unknown_examples)
            report << (e == *unknown_examples.begin() ? " (" : ", ") << e;
        report << (unknown_examples.empty() ? "" : ")") << "\n";
        report << "  unknown register values after the reset pulses: " << unknown_after_reset << "\n";

        report << "\nFaults\n";
        report << "  uncollapsed " << total << " (2 x " << circuit.sites.size() << " signal pins)\n";
        report << "  collapsed " << collapsed << " (equivalence through single-output cells and fanout-free nets)\n";
        report << "  class      uncollapsed   collapsed\n";
        for (FaultClass c : {DT, DI, TI, BL, UU, RE, AU, SU, UD})
            report << "  " << class_name(c) << "         " << std::setw(11) << by_class[c] << " " << std::setw(11)
                   << collapsed_by_class[c] << "\n";
        {
            long by_reset = 0, by_chain = 0;
            for (auto &fault : faults) {
                if (fault.cls != DT)
                    continue;
                if (fault.pattern == 0)
                    by_chain++;
                else if (fault.pattern > 0 && patterns[fault.pattern - 1].reset)
                    by_reset++;
            }
            report << "  DT by the chain test " << by_chain << ", by reset patterns " << by_reset << "\n";
        }
        report << "  RE by SAT on the fault's cone without the test constraints (all inputs and flops free, every flop observed), UNSAT\n";
        report << "\nCoverage\n";
        report << "  test coverage  " << percent_floor(detected, testable) << "% (" << detected << " of " << testable
               << "), target " << options.target << "%: " << (met ? "met" : "MISSED") << "\n";
        report << "    (DT + DI) / (all - TI - BL - UU - RE); the " << unobservable
               << " SU faults stay in the denominator as not detected\n";
        report << "  fault coverage " << percent_floor(detected, total) << "% (" << detected << " of " << total << ")\n";
        report << "  collapsed test coverage " << percent_floor(collapsed_detected, collapsed_testable) << "%\n";
        report << "  test coverage without SU in the denominator " << percent_floor(detected, scan_reach) << "% (" << detected
               << " of " << scan_reach << "), for information only\n";
        report << "  SU, scan can't observe: " << unobservable << " (" << percent(unobservable, testable)
               << "% of the faults counted), the highest test coverage with them is "
               << percent_floor(testable - unobservable, testable) << "%\n";
        {
            std::map<std::string, long> su_reasons;
            for (auto &fault : faults)
                if (fault.cls == SU)
                    su_reasons[fault.reason]++;
            for (auto &[reason, count] : su_reasons)
                report << "    " << std::left << std::setw(24) << reason << std::right << std::setw(8) << count << "\n";
            report << "    on the memory test's path from the collar to a macro pin it drives (macro_pin_memory_test and "
                      "to_pin_memory_test): "
                   << memory_tested << "\n";
        }
        {
            long shift_only = 0;
            for (auto &fault : faults)
                shift_only += fault.cls == UD && fault.reason == "chain_test_undetected";
            report << "  UD scan enable faults in shift polarity that neither the chain test nor the loads after the reset show " << shift_only << " ("
                   << percent(shift_only, testable) << "%)\n";
        }

        std::map<std::string, std::map<std::string, long>> by_unit_reason;
        std::map<std::string, std::string> example;
        for (size_t f = 0; f < faults.size(); f++) {
            if (faults[f].cls != UD && faults[f].cls != AU && faults[f].cls != SU)
                continue;
            const Site &site = circuit.sites[f / 2];
            std::string key = std::string(class_name(faults[f].cls)) + " " + faults[f].reason;
            by_unit_reason[circuit.unit_of(site.instance)][key]++;
            if (!example.count(key))
                example[key] = circuit.site_name((int)(f / 2)) + " s-a-" + std::to_string(f % 2);
        }
        report << "\nUndetected and untestable faults by unit and cause\n";
        for (auto &[unit, reasons] : by_unit_reason)
            for (auto &[key, count] : reasons)
                report << "  " << std::left << std::setw(34) << unit << std::setw(30) << key << std::right << std::setw(8) << count
                       << "\n";
        report << "  examples:\n";
        for (auto &[key, text] : example)
            report << "    " << key << ": " << text << "\n";
        std::map<std::string, long> di_reasons;
        for (auto &fault : faults)
            if (fault.cls == DI)
                di_reasons[fault.reason]++;
        report << "\nDI by reason (chain test simulation of the data-dependent ones: " << chain_stats.candidates << " candidates, "
               << chain_stats.confirmed << " detected (" << chain_stats.confirmed_long << " needing the whole load), "
               << chain_stats.returned << " returned to the pattern search; " << chain_stats.shared_net
               << " scan enable faults RE on registers whose D and SCD share a net; " << std::setprecision(1)
               << chain_stats.seconds << " s" << (chain_stats.cached ? ", outcomes read from the cache of an identical run" : "")
               << ")\n";
        for (auto &[key, count] : di_reasons)
            report << "  " << key << " " << count << "\n";
        report << "  after the reset pulse (pattern " << reset_shift.reset_pattern << "), of the " << reset_shift.candidates
               << " returned faults: " << reset_shift.unload << " DT in its unload, " << reset_shift.later << " DT in the "
               << options.shift_patterns << " patterns after it, at their output strobes or in their unloads; of the rest "
               << reset_shift.proven << " AU shift_frame_unsat (SAT under the shift constants, every register and input free: "
               << "no value lets the fault change what a shift edge loads), " << reset_shift.own_patterns
               << " DT by a load of their own appended to the set, " << reset_shift.open << " left UD ("
               << std::setprecision(1) << reset_shift.seconds << " s)\n";

        report << "\nPatterns\n";
        std::map<int, int> per_group;
        for (auto &p : patterns)
            per_group[p.group]++;
        for (int g = 0; g < circuit.groups; g++)
            report << "  capture group " << g << ": " << per_group[g] << "\n";
        report << "  reset " << stats.reset_patterns << ", random " << stats.random_patterns << ", deterministic " << stats.deterministic_patterns << " (SAT calls "
               << stats.sat_calls << ", faults merged " << stats.merged << ", aborted " << stats.aborted << ", unconfirmed "
               << stats.simulation_misses << "), " << stats.dropped << " dropped by reverse-order compaction\n";
        report << "  patterns " << counts.patterns << " (chain test, " << patterns.size() - counts.reset_patterns
               << " capture patterns and " << counts.reset_patterns << " reset patterns)\n";
        report << "  vectors " << counts.vectors << " (" << counts.shift_vectors
               << " per load_unload: preamble, shift and postamble; 2 per capture or reset pulse)\n";
        report << "  test time at 25 MHz " << std::fixed << std::setprecision(3) << counts.vectors * 40e-6 << " ms\n";
        report << "  shift toggling, share of a group's registers that change on one of its edges:\n";
        for (int g = 0; g < circuit.groups; g++)
            report << "    group " << g << ": mean " << std::setprecision(1) << 100 * counts.mean_toggle[g] << "%, peak "
                   << 100 * counts.peak_toggle[g] << "%\n";

        report << "\nCoverage attempts (the best is the highest official test coverage)\n";
        for (auto &line : attempt_lines)
            report << "  " << line << "\n";
        report << "  limit: the scan-unobservable faults, which leave at most " << percent_floor(testable - unobservable, testable)
               << "% test coverage\n";
        report << "\nPattern set settings (no effect on coverage)\n";
        report << "  this run: fill " << options.fill << ", compaction " << options.compaction_faults << " faults per pattern, reverse-order "
               << (options.reverse_compaction ? "on" : "off") << ", random stop " << options.random_stop << ", random toggle "
               << std::setprecision(3) << options.random_toggle << "\n";
        for (auto &line : setting_lines)
            report << "  " << line << "\n";
        // Pass: no fault left undecided, every clear pin follows the reset port and, where required, the official target met
        bool pass = undetected == 0 && circuit.clear_exceptions.empty() && (!options.require_target || met);
        std::ostringstream verdict;
        verdict << "test coverage " << percent_floor(detected, testable) << "% against " << options.target << "%: "
                << (met ? "met" : "MISSED (limit: the scan-unobservable faults, ceiling " +
                                      percent_floor(testable - unobservable, testable) + "%)")
                << "; without SU in the denominator " << percent_floor(detected, scan_reach) << "%; SU " << unobservable
                << "; UD " << undetected
                << (circuit.clear_exceptions.empty() ? "" : "; clear pins not following the reset port " +
                                                               std::to_string(circuit.clear_exceptions.size()))
                << (options.require_target ? "; official target required" : "");
        report << "\nResult: " << verdict.str() << "; " << (pass ? "PASS" : "FAIL") << "\n";
        report.close();
        std::cerr << "atpg: " << verdict.str() << ", " << counts.patterns << " patterns, " << (pass ? "PASS" : "FAIL") << "\n";

        // Hand-counted classes of the self-test circuit
        if (!options.expected.empty()) {
            std::ifstream expected(options.expected);
            if (!expected)
                throw Fatal("cannot read " + options.expected);
            std::string line;
            int mismatches = 0, checked = 0;
            while (std::getline(expected, line)) {
                std::istringstream words(line);
                std::string key;
                if (!(words >> key) || key[0] == '#')
                    continue;
                if (key == "redundant") {
                    std::string instance, pin;
                    int value;
                    if (!(words >> instance >> pin >> value))
                        throw Fatal("cannot read '" + line + "'");
                    bool found = false;
                    for (size_t f = 0; f < faults.size(); f++) {
                        const Site &site = circuit.sites[f / 2];
                        if (circuit.netlist.instances[site.instance].name == instance &&
                            circuit.cell_of(site.instance).pins[site.pin].name == pin && (int)(f % 2) == value) {
                            found = true;
                            bool ok = faults[f].cls == RE;
                            std::cerr << "selftest: " << instance << " " << pin << " s-a-" << value << " is "
                                      << class_name(faults[f].cls) << (ok ? "" : ", expected RE") << "\n";
                            mismatches += !ok;
                        }
                    }
                    if (!found)
                        throw Fatal("no fault " + instance + " " + pin + " in the netlist");
                    checked++;
                    continue;
                }
                long want;
                if (!(words >> want))
                    throw Fatal("cannot read '" + line + "'");
                long have = -1;
                if (key == "uncollapsed")
                    have = total;
                else if (key == "collapsed")
                    have = collapsed;
                else
                    for (FaultClass c : {DT, DI, TI, BL, UU, RE, AU, SU, UD})
                        if (key == class_name(c))
                            have = by_class[c];
                if (have < 0)
                    throw Fatal("unknown key " + key + " in " + options.expected);
                checked++;
                std::cerr << "selftest: " << key << " " << have << (have == want ? "" : " MISMATCH, hand count " + std::to_string(want))
                          << "\n";
                mismatches += have != want;
            }
            if (!checked)
                throw Fatal(options.expected + " holds no counts");
            if (mismatches) {
                std::cerr << "selftest: FAIL, " << mismatches << " of " << checked << " counts differ\n";
                return 1;
            }
            std::cerr << "selftest: PASS, " << checked << " counts as hand-counted\n";
        }
        return pass ? 0 : 1;
    } catch (const std::exception &error) {
        std::cerr << "atpg: error: " << error.what() << "\n";
        return 2;
    }
}
