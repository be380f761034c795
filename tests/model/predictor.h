// ============================================================================
// predictor.h  Engine, vote and flag rules recomputed from the text
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "reference.h"

namespace reference {

// Crossings and frames are on the crossing count (0 at the orbit marker)
struct LinkHit {
    int     link = 0;
    int     layer = 0;
    int     cell = 0;          // 0..47
    int64_t crossing = 0;      // after conversion at the receiver
    int     fine = 0;
    int64_t frame = 0;         // frame that carried it
};

enum FrameStatus : uint8_t { kGood, kBad, kMissing };

struct Input {
    int64_t crossings = 0;
    std::vector<LinkHit> hits;
    std::array<std::vector<uint8_t>, kLinks> status;   // per frame, kMissing past the end
    std::array<uint64_t, kLinks> wire_enable {{~0ull, ~0ull, ~0ull}};
    std::vector<int64_t> resyncs;                        // crossing of the resync word
    bool ghost_age = true;     // false keeps ghost entries until they are pushed out
};

struct Primitive {
    int      quality = 0;
    int      group = 0;
    int      angle = 0;
    int      count = 0;
    bool     link_flag = false;
    bool     sync_flag = false;
    uint32_t word = 0;
};

struct Issue {
    int     group = 0;
    int64_t cycle = 0;         // last issue cycle of the job
    int64_t crossing = 0;      // of the hit that formed the job
    int     entry = 0;
    std::array<int, 4> j {{-1, -1, -1, -1}};
    std::array<int, 4> parity {{0, 0, 0, 0}};
    std::array<int, 4> status {{0, 0, 0, 0}};
    std::array<int64_t, 4> bin {{0, 0, 0, 0}};
    std::array<bool, 4> solution {{false, false, false, false}};   // sent to the solution queue
    int64_t start = 0;         // first issue cycle
};

// One solution taken from the head of the solution queue
struct Application {
    int     group = 0;
    int64_t cycle = 0;
    int64_t bin = 0;
    bool    late = false;      // dropped, its bin was read already
    int     rank = 0;          // 16 q + cnt of the bin after it, when applied
};

struct Pop {
    int     group = 0;
    int64_t cycle = 0;
    int     layer = 0;
    int     j = 0;
    int     parity = 0;        // of the cell's slot after the write
    int64_t crossing = 0;
    int     fine = 0;
    int     jobs = 0;
};

struct Counts {
    int64_t overflow = 0;
    int64_t cut = 0;
    int64_t displaced = 0;
    int64_t out_of_window = 0;
    int64_t ghost = 0;
    int64_t queue_full = 0;
    int64_t late = 0;
};

struct CandidateRecord {
    int64_t n = 0;
    int     group = 0;
    int     rank = 0;              // 16 q + count
    bool    ghost = false;
    bool    dropped = false;
};

struct Result {
    std::vector<Primitive> primitives;                   // index n
    std::array<Counts, kGroups> engines;
    int64_t duplicates = 0;
    std::vector<Issue> issues;
    std::vector<Pop> pops;
    std::vector<Application> applications;
    std::vector<CandidateRecord> candidates;   // every rank above zero
};

Result predict(const Input& input);

uint32_t pack(const Primitive& primitive, int64_t crossing);
int group_links(int group);      // bit k set when link k feeds the group

}  // namespace reference
