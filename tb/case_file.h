// ============================================================================
// case_file.h  Testbench case description and parser
// ============================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "dtbx/model.h"
#include "eth_check.h"
#include "stimulus.h"

namespace tb {

enum class Domain { kEngine, kRx0, kRx1, kRx2, kEth, kEthRx };

struct ResetPulse {
    Domain domain = Domain::kEngine;
    int64_t crossing = 0;       // asserted at three quarters of this bunch period
    int64_t length_ns = 200;
    int event_frame = -1;       // timed from the end of this event frame at the pins, counted from 1
    int64_t delay_ns = 0;
};

// Tracks confined to a few cells, Poisson in every crossing of a span
struct HotSpot {
    int cell = 0;               // first of four cells at layer 0
    double rate = 0;            // tracks per crossing
    int64_t from = 0;
    int64_t to = -1;            // -1 for the end of the run
};

// Bunch clock held low, from a crossing or timed from an event frame
struct BunchStop {
    int64_t crossing = -1;
    int event_frame = -1;
    int64_t delay_ns = 0;
    int64_t length_ns = 0;
};

// Hit of crossing frame - age sent in frame `frame` of a link, in place of
// that frame's own content
struct LateHit {
    int link = 0;
    int64_t frame = 0;
    int age = 0;
};

struct CaseSpec {
    std::string name;
    bool long_case = false;
    bool expect_fail = false;
    bool check_fifo_sides = false;
    int latency = dtbx::kOutputDelay;
    int readout_delay = dtbx::kReadoutDelay;
    std::vector<std::pair<int, int>> required_events;  // engine event kind, group
    int64_t front_end_delay_ps = 37500;
    int64_t ttc_offset_ps = 0;
    int64_t bunch_origin_ps = 10000;
    dtbx::GeneratorConfig generator;
    dtbx::DesignConfig design;
    LinkPlan links[kLinks];
    std::vector<ResetPulse> resets;
    std::vector<int64_t> misplaced_orbits;   // orbit words at other crossings
    std::vector<LateHit> late_hits;
    std::vector<HotSpot> hot_spots;
    std::vector<std::pair<int64_t, int64_t>> eth_clock_stops;   // crossing, length in ns
    std::vector<BunchStop> bunch_stops;
    std::vector<std::pair<int64_t, int>> eth_frames;   // crossing, bytes
    EthSpec eth;
};

// Reads a case file; returns an empty string or the first error
std::string read_case(const std::string& path, CaseSpec& spec);

const char* domain_name(Domain domain);

}  // namespace tb
