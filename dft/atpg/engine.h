// Parallel-pattern simulation and test generation
#pragma once

#include "circuit.h"

struct Simulator {
    const Circuit &circuit;
    std::vector<Word> good;
    uint64_t valid = 0, output_mask = 0, reset_mask = 0;
    std::vector<uint64_t> group_mask;
    bool plant_error = false;
    std::string plant_cell;

    explicit Simulator(const Circuit &c) : circuit(c) {}
    void load(const std::vector<const Pattern *> &batch);
    uint64_t mask_of(int observe) const {
        return observe == -2 ? output_mask : observe == -3 ? reset_mask : observe >= 0 ? group_mask[observe] : 0;
    }
};

struct Scratch {
    std::vector<Word> value;
    std::vector<uint32_t> stamp, queued;
    std::vector<std::vector<int>> bucket;
    uint32_t now = 0;
    void prepare(const Circuit &circuit);
};

// Bits of the batch whose observed response the fault changes
uint64_t simulate_fault(const Simulator &simulator, Scratch &scratch, int site, int value);

// Fault simulation of patterns in order; credits first detections
void simulate_patterns(Circuit &circuit, const std::vector<Pattern> &patterns, int first_index, std::vector<int> &targets,
                       int threads, bool plant_error, const std::string &plant_cell, std::vector<int> &detections);

struct GenerationStats {
    int reset_patterns = 0, random_patterns = 0, deterministic_patterns = 0, sat_calls = 0, aborted = 0, proven_redundant = 0,
        constraint_untestable = 0, simulation_misses = 0, merged = 0, dropped = 0;
    double random_seconds = 0, deterministic_seconds = 0, compaction_seconds = 0;
};

void generate_patterns(Circuit &circuit, const Options &options, std::vector<Pattern> &patterns, GenerationStats &stats);
// Chain test simulation of the implied faults whose detection depends on the shifted data
struct ChainTestStats {
    long candidates = 0, confirmed = 0, confirmed_long = 0, returned = 0, shared_net = 0;
    bool cached = false;
    double seconds = 0;
};
void confirm_implied(Circuit &circuit, int threads, int window, const std::string &cache, const std::string &key,
                     ChainTestStats &stats);

// Scan enable faults the chain test missed, simulated in the load_unload after the reset pattern's pulse,
// then in the patterns after it; those still open are proven to change no shift edge or get a load of their own
struct ResetShiftStats {
    int reset_pattern = -1;
    long candidates = 0, unload = 0, later = 0, proven = 0, own_patterns = 0, open = 0;
    double seconds = 0;
};
void confirm_after_reset(Circuit &circuit, std::vector<Pattern> &patterns, int threads, int later, int conflicts,
                         double toggle, uint64_t seed, ResetShiftStats &stats);

// Shift frame of one fault (shift constants, one edge): NoEffect when SAT proves that no register and
// input values let the fault change what any register loads
enum class ShiftOutcome { NoEffect, Effect, Undecided };
ShiftOutcome shift_frame_proof(const Circuit &circuit, int site, int stuck, int conflicts);
// The care bits of a load whose last edge of some group the fault changes for any value of the cells it
// leaves open, with a capture group that leaves that register alone
bool shift_frame_pattern(const Circuit &circuit, int site, int stuck, const Pattern &previous, int conflicts,
                         Pattern &pattern);
// A capture group that holds none of the registers the fault reaches, where there is one
int shift_frame_other_group(const Circuit &circuit, int site);

void fill_pattern(const Circuit &circuit, Pattern &pattern, const std::string &fill, uint64_t seed);
