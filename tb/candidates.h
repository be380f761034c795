// ============================================================================
// candidates.h  Engine candidates and event counters against the model
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "dtbx/model.h"

namespace tb {

// Event pulses in the order of the harness port tb_engine_events
enum EngineEvent : int {
    kOverflow, kCut, kDisplaced, kOutOfWindow, kGhost, kQueueFull, kLate, kEngineEvents
};

const char* event_name(int kind);

// Candidate bus fields
struct CandidateWord {
    bool     ghost = false;
    int      rank  = 0;       // {q, cnt}
    int      angle = 0;       // 5-bit code
    uint16_t hits  = 0;       // per layer {present, j, parity}
};

CandidateWord decode_cand_n(uint32_t word);
CandidateWord decode_cand_n1(uint32_t word);

// ============================================================================
// Samples taken from the design
// ============================================================================

class EngineProbe {
public:
    struct Candidates {
        int64_t  crossing = 0;   // scenario crossing of the phase 1 cycle
        int      group = 0;
        uint32_t n  = 0;
        uint32_t n1 = 0;
    };

    struct Pulse {
        int64_t crossing = 0;    // of the cycle of the event
        int     group = 0;
        int     kind = 0;
    };

    // cand_n and cand_n1 as held in phase 1, the cycle whose end the vote
    // registers
    void candidates(int64_t crossing, const uint32_t* cand_n, const uint32_t* cand_n1);

    // tb_engine_events in engine cycle 2 C + phase. The pulses leave the
    // engine through a register, so each is booked to the cycle before.
    void events(int64_t cycle, const uint32_t* words);

    std::vector<Candidates> samples;
    std::vector<Pulse> pulses;
    int64_t cycles_sampled = 0;
};

// ============================================================================
// Comparison
// ============================================================================

// One model run and the readout crossings it covers
struct ModelSpan {
    const dtbx::Output* output = nullptr;
    int64_t first = 0;         // first readout crossing compared
    int64_t end = 0;           // one past the last
    bool    counters = false;  // its counters describe the design from its count start
    int64_t counters_end = 0;  // engine pulses counted up to this crossing
};

struct EngineResult {
    long readouts = 0;          // engine readouts compared
    long candidates = 0;        // of them with a candidate on either side
    long n1_rank_only = 0;      // bin n + 1 raised after the read, hits not known
    long mismatches = 0;
    long counter_mismatches = 0;
    long early_pulses = 0;      // pulses before the first count start
    long model_errors = 0;      // reconstruction disagrees with the model's vote record
    long unmet = 0;             // required events not seen
    std::map<std::string, long> kinds;   // mismatches by the first field that differs
    std::map<std::string, std::string> first_of_kind;
    std::vector<std::string> lines;
    std::vector<std::string> counter_lines;

    long failures() const { return mismatches + counter_mismatches + early_pulses + model_errors + unmet; }
};

// Every engine's bins n and n + 1 at readout crossing C = n + delay, and
// every engine's event counts against the model's counters. Crossings with
// skip[C] set are not compared.
// An event kind and group of `required` must be counted by the model and
// the RTL at least once.
EngineResult compare_engines(const EngineProbe& probe, const std::vector<ModelSpan>& spans,
                             const std::vector<uint8_t>& timing, const std::vector<bool>& skip, int delay,
                             int64_t crossings, const std::vector<std::pair<int, int>>& required);

}  // namespace tb
