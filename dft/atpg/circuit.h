// Capture-frame model of the scanned netlist
#pragma once

#include "atpg.h"

#include <array>

// Dual-rail value of 64 patterns: one = may be 1, zero = may be 0, both = X
struct Word {
    uint64_t one = 0, zero = ~0ull;
    bool operator==(const Word &other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const Word &other) const { return !(*this == other); }
};

inline Word word_of(int value) {
    Word w;
    if (value == 1) {
        w.one = ~0ull;
        w.zero = 0;
    } else if (value == 0) {
        w.one = 0;
        w.zero = ~0ull;
    } else {
        w.one = w.zero = ~0ull;
    }
    return w;
}

// Bits where both values are known and differ
inline uint64_t differ(const Word &a, const Word &b) {
    uint64_t a1 = a.one & ~a.zero, a0 = a.zero & ~a.one;
    uint64_t b1 = b.one & ~b.zero, b0 = b.zero & ~b.one;
    return (a1 & b0) | (a0 & b1);
}

struct Program {
    enum Op : uint8_t { Input, Zero, One, Not, And, Or, Xor };
    std::vector<std::pair<Op, uint8_t>> ops;
    Word run(const Word *inputs) const;
};

enum class SourceKind { None, PrimaryInput, Flop, BlackBox, Constant0, Constant1, Floating };

struct Net {
    std::string name;
    int driver = -1;       // node
    int driver_site = -1;  // pin site of the driving output, -1 for ports and virtual nets
    SourceKind source = SourceKind::None;
    int flop = -1;         // for flop outputs
    std::vector<std::pair<int, int>> sinks; // (node, slot)
    std::vector<int> sink_sites;            // every pin site on the net, including pins with no node
    int observe = -1;      // -2 primary output, -3 observed after a reset pulse, g >= 0 observed in group g captures
    bool port = false, output_port = false;
    int level = 0;
};

struct Node {
    int instance = -1;
    std::vector<int> inputs;       // nets
    std::vector<int> input_sites;  // pin site per slot, -1 virtual
    int output = -1;               // net
    int output_site = -1;
    Program program;
    uint64_t truth = 0;            // row r = inputs as bits, slot 0 lowest
    int level = 0;
    int flop = -1;                 // observation node of this flop
    enum Role { Plain, GatedClock, GateEnable, Observation, Conjunction, ResetObservation } role = Plain;
};

struct Site {
    int instance = -1;
    int pin = -1;       // index in the cell's pins
    int net = -1;
    bool output = false;
    std::vector<std::pair<int, int>> uses; // (node, slot) for inputs
};

struct Flop {
    int instance = -1;
    int q = -1;            // net
    int node = -1;         // observation node
    int reset_node = -1;   // value after a reset pulse
    int loaded = -1;       // virtual net holding the loaded value in a reset frame
    bool has_clear = false;
    int group = -1;
    bool inverted_clock = false;
    std::vector<int> clock_gates; // instances
    int chain = -1, position = -1; // position 0 is next to scan-in
    bool parity_in = false, parity_out = false;
    bool observed = true;
};

struct Chain {
    int index = 0, group = 0;
    std::string scan_in_port, scan_out_port;
    std::vector<int> flops;
};

enum FaultClass { Unclassified, DT, DI, TI, BL, UU, RE, AU, SU, UD };
const char *class_name(FaultClass c);

struct Fault {
    FaultClass cls = Unclassified;
    int pattern = -1;
    std::string reason = "-";
    int representative = -1;
};

struct Pattern {
    int group = 0;
    bool reset = false;          // reset pulse in place of a capture
    std::vector<uint8_t> values; // per control input: 0, 1, or 2 = don't care
};

struct Circuit {
    Library library;
    Netlist netlist;
    std::vector<Net> nets;
    std::unordered_map<std::string, int> net_index;
    std::vector<Node> nodes;
    std::vector<int> order;         // nodes by level
    int levels = 0;
    std::vector<Site> sites;
    std::vector<int> instance_first_site;
    std::vector<Flop> flops;
    std::unordered_map<std::string, int> flop_index;
    std::vector<Chain> chains;
    std::vector<std::string> group_clocks;
    int groups = 0;
    std::vector<int> controls;      // nets set by a pattern: free inputs, then flops
    int free_inputs = 0;
    std::map<std::string, int> constants; // port -> value in capture
    std::string scan_enable;
    // Per net: 0, 1, 2 = not constant. whole_constant holds for the whole test (test_mode and the
    // functional clocks), class_constant adds scan_en in capture, capture_constant adds rst_n and the scan clocks
    std::vector<int> capture_constant, class_constant, shift_constant, whole_constant;
    int reset_net = -1;                   // pulsed by the reset patterns
    std::vector<std::string> clear_exceptions; // clear pins that do not follow the reset port in test mode
    long clear_pins = 0, clear_pins_tied = 0;
    std::vector<char> returned;           // implied faults that the chain test simulation did not detect
    std::vector<std::pair<std::string, std::vector<std::string>>> memory_test_pins; // macro cell, pins the memory test drives
    std::vector<char> memory_test;        // scan-unobservable faults on the memory test's path to a macro pin
    std::vector<uint8_t> di_reason_set;
    std::vector<int> inputs, outputs;     // port nets in port order
    std::vector<int> blackbox_outputs;
    std::vector<std::string> warnings;
    std::vector<Fault> faults;      // index = site * 2 + value

    int net(const std::string &name);
    const CellDef &cell_of(int instance) const { return library.at(netlist.instances[instance].cell); }
    std::string site_name(int site) const;
    std::string unit_of(int instance) const;
};

struct Options {
    std::string netlist, chains, output = "build/atpg", stil_name = "owyhee_rtr.stil";
    std::vector<std::string> liberty;
    std::string expected;
    int threads = 8;
    uint64_t seed = 1;
    std::string fill = "adjacent";
    double target = 99.0;
    int conflict_limit = 20000;
    int random_batches = 200;
    int compaction_faults = 40;
    bool reverse_compaction = true;
    bool three_valued = true;
    int random_stop = 64;
    double random_toggle = 1.0;
    bool plant_error = false;
    std::string plant_cell = "sg13g2_dlygate4sd3_1";
    std::string attempt = "3";
    std::string attempts_file, settings_label, settings_file;
    std::string reset_port;
    bool reset_patterns = true;
    bool require_target = false;
    std::vector<std::pair<std::string, std::vector<std::string>>> memory_test_pins;
    int chain_window = 96;
    int shift_patterns = 16;
    std::string chain_cache;
    std::vector<std::pair<std::string, int>> constants;
    std::string scan_enable = "scan_en";
};

void build_circuit(Circuit &circuit, const Options &options);
void classify_structural(Circuit &circuit);
std::vector<int> propagate_constants(const Circuit &circuit, const std::map<int, int> &fixed, bool flops_unknown = true);
bool pass_through(const Circuit &circuit, const Node &node, int slot, const std::vector<int> &constant, bool &inverted);
