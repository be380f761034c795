// ============================================================================
// reference.h  Independent codes, geometry and mean-timer arithmetic
// ============================================================================
#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <vector>

namespace reference {

constexpr int kLayers      = 4;
constexpr int kCells       = 48;
constexpr int kGroups      = 24;
constexpr int kLinks       = 3;
constexpr int kOrbit       = 3564;
constexpr int kMaxDrift    = 122;
constexpr int kBound       = 20;    // RB, eighths
constexpr int kRangeMargin = 3;     // eighths either side of 0..T_MAX
constexpr int kWindowLow   = -16;   // kept window of o, crossings
constexpr int kWindowHigh  = 1;
constexpr int kAllowance   = 4;     // A_FE
constexpr int kReadDelay   = 8;     // D_R
constexpr int kRelease     = 12;    // A
constexpr int kReadout     = 36;
constexpr int kLatency     = 40;
constexpr int kFlagSpan    = 20;
constexpr int kUnlock      = 4;     // invalid headers in a row that unlock a lane

int64_t floor_div(int64_t a, int64_t b);
int64_t modulo(int64_t a, int64_t m);
int round_half_away(double value);

// ----------------------------------------------------------------------------
// Codes
// ----------------------------------------------------------------------------

uint32_t crc3(uint32_t data21);
uint32_t hit_word(int layer, int cell_in_board, int orbit_crossing, int fine);
uint32_t keystream(int orbit_position);
std::array<uint8_t, 4> encode_lanes(bool valid, bool orbit, uint32_t payload, int orbit_position);
uint8_t timing_word(bool orbit, bool accept, bool resync);

// ----------------------------------------------------------------------------
// Geometry
// ----------------------------------------------------------------------------

int wire(int layer, int cell);                 // half cells
double slope(double angle_deg);                // half cells per layer

struct Crossing {
    bool   inside = false;                     // cell within 0..47
    int    cell = 0;
    int    side = 0;                           // 1 for R
    double distance = 0.0;                     // half cells from the wire
    double margin = 0.0;                       // to the wire or the cell edge
};

std::array<Crossing, kLayers> trace(double x0, double angle_deg);

// ----------------------------------------------------------------------------
// Tables: shape entries as generated, coefficients re-derived
// ----------------------------------------------------------------------------

struct Coefficients {
    std::array<int, 4> c {{0, 0, 0, 0}};
    int d = 0;
    int kt = 0;
    int pair_i = -1;
    int pair_j = -1;
    int xdt = 0;
};

// Coefficients of one shape and laterality, d = 0 when degenerate
Coefficients derive(int present, const std::array<int, 4>& offset, int sides);

struct Entry {
    bool four = false;
    int  present = 0;
    std::array<int, 4> offset {{0, 0, 0, 0}};
    int  lateralities = 0;
    std::array<int, 4> sides {{0, 0, 0, 0}};
    std::array<Coefficients, 4> item;          // derived, not read from the table
};

// Entries as generated, with derived coefficients
const std::vector<Entry>& entries();

// Angle code of the bucket centre
int angle_code(int dz, int bucket);

struct Correction {
    int angle = 0;
    int corr = 0;
};
Correction correction(bool four, int dz, int bucket);   // generated table

// ----------------------------------------------------------------------------
// Lane result for one laterality of a job
// ----------------------------------------------------------------------------

enum Status { kKept, kRange, kStraight, kWindow };

struct Lane {
    Status  status = kKept;
    int64_t t0 = 0;
    int64_t r1 = 0;
    int64_t r2 = 0;
    int64_t u = 0;
    int     bucket = 0;
    int     angle = 0;
    int     corr = 0;
    int64_t offset = 0;       // o, in crossings
    int64_t low = 0;          // smallest and largest T_l
    int64_t high = 0;
    int64_t residual() const { return std::max(r1 < 0 ? -r1 : r1, r2 < 0 ? -r2 : r2); }
};

Lane evaluate(const Entry& entry, int laterality, const std::array<int64_t, 4>& time);

// Lateralities whose solutions a job sends on: every kept one of a
// three-layer job, the straightest kept one of a four-layer job among those
// whose bin is open, the later t0 on a tie and then the earliest in the entry
std::array<bool, 4> solutions(const Entry& entry, const std::array<Lane, 4>& lanes,
                              const std::array<bool, 4>& open = {{true, true, true, true}});

}  // namespace reference

namespace reference {

// ----------------------------------------------------------------------------
// Cell patterns of straight tracks
// ----------------------------------------------------------------------------

struct Pattern {
    int present = 0;
    std::array<int, 4> offset {{0, 0, 0, 0}};
    int sides = 0;
    bool fits = true;          // offsets within 0..3
};

Pattern pattern(const std::array<Crossing, kLayers>& crossing, int present);
int pattern_key(const Pattern& pattern);           // 0..65535 when it fits
bool find_item(const Pattern& pattern, int& entry, int& lane);

// Grid search over one cell period and abs(angle) < 45 degrees
struct Realisation {
    double  x0 = 0.0;
    double  angle = 0.0;
    double  margin = -1.0;     // smallest distance to a wire or cell edge
    int64_t samples = 0;
};

struct Survey {
    int steps = 0;
    int64_t unfit = 0;         // patterns wider than four cells
    int max_step = 0;          // largest cell offset step between two layers
    std::vector<Realisation> best;                  // by pattern key
    std::vector<std::vector<std::pair<double, double>>> spread;   // a few samples per key
};

const Survey& survey();

}  // namespace reference
