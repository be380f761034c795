// ============================================================================
// bins_equiv.cpp  Cycle-by-cycle equivalence of two bin rings
// ============================================================================

#include "Vbins_pair.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

// ============================================================================
// Engine timing (Design Specification, 8.2 to 8.7)
// ============================================================================

// Engine cycle E = 2C + phase. A laterality issued in cycle x reaches the
// bin ring in x + 5. The first laterality of a job of hit crossing t issues
// in 2t + 27 .. 2t + 32, and its bins lie in t - 16 .. t + 1.
static const int STAGES          = 5;
static const int ISSUE_EARLIEST  = 27;
static const int ISSUE_LATEST    = 32;
static const int EDGE_LATE_ISSUE = 34;
static const int BIN_LOW         = -16;
static const int BIN_HIGH        = 1;
static const int READ_DELAY      = 35;

// A clear or reset empties the lane pipeline, so nothing reaches the bin
// ring in the six cycles after it
static const int FLUSH_CYCLES = 6;

static const int TRACE_DEPTH = 12;

// ============================================================================
// Hard cases, counted by bins_pair from the reference
// ============================================================================

static const char* const HARD_CASES[] = {
    "apply to one slot in consecutive cycles",
    "raise followed by a non-raise on one slot",
    "apply to the slot read in the same cycle, phase 1",
    "apply to the slot read in the same cycle, phase 0",
    "apply to the slot read one cycle later, phase 1",
    "apply to the slot read one cycle later, phase 0",
    "apply to the slot read two cycles later, phase 1",
    "apply to the slot read two cycles later, phase 0",
    "ghost suppressed",
    "ghost through the entry pushed in phase 1 before",
    "push over a live ghost entry",
    "ghost lost with the entry overwritten in phase 1 before",
    "clear with a solution in flight",
    "clear in the cycle after an apply",
    "reset in the cycle after an apply",
    "count wrap with live bins",
    "late solution",
    "edge laterality left out of the choice",
    "apply to a bin of count 15",
    "ghost-list push",
};
static const int HARD_COUNT = sizeof(HARD_CASES) / sizeof(HARD_CASES[0]);
static const char* const BURST_CASE = "fifth push within 16 cycles";

// ============================================================================
// Inputs of one cycle
// ============================================================================

struct Inputs {
    bool rst = false, clear = false;
    int count = 0, phase = 0;
    bool valid = false, first = false, last = false, four = false;
    int hits = 0, cross = 0;
    bool edge_late = false, kept = false, on_edge = false;
    int bin = 0, angle = 0, residual = 0, start = 0;
};

struct Outputs {
    uint32_t cand_n = 0, cand_n1 = 0;
    bool late = false, ghost = false;
};

struct TraceLine {
    uint64_t cycle;
    Inputs in;
    Outputs reference, changed;
    bool apply, raise, push;
    int slot;
};

// ============================================================================
// Stimulus
// ============================================================================

class Stimulus {
public:
    explicit Stimulus(uint64_t seed) : random_(seed) { new_mode(); }

    Inputs next();

private:
    struct Job {
        bool four = false;
        int hits = 0;
        long cross = 0;
        int lateralities = 0;
        int issued = 0;
        bool edge_late = false;
        long start_cycle = 0;
        long ghost_low = 0, ghost_high = -1;   // bins of a planned ghost partner
    };

    std::mt19937_64 random_;

    long cycle_ = 0;          // engine cycles since the count started
    long count_base_ = 0;     // crossing of cycle 0
    int reset_left_ = 2;
    int clear_left_ = 0;
    long quiet_until_ = 0;
    bool active_ = false;
    Job job_;

    long last_bin_ = 0;
    bool have_last_bin_ = false;

    // Recent four-layer jobs and three-layer solutions, for the ghost rule
    struct Entry { long bin; int hits; };
    std::deque<Entry> fours_;
    std::map<long, int> threes_;

    // Mode of the current stretch
    double start_rate_ = 0.5, four_rate_ = 0.4, kept_rate_ = 0.6;
    bool pile_ = false;       // most solutions into one bin
    long mode_end_ = 0;

    int range(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random_); }
    bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(random_) < p; }

    long crossing(long cycle) const { return count_base_ + (cycle >> 1); }
    long engine(long cycle) const { return 2 * count_base_ + cycle; }
    void new_mode();
    void start_job();
    long pick_bin(bool kept, long apply_cycle);
    void fill_laterality(Inputs& in);
    int random_hits(bool four);
    void forget();
};

void Stimulus::new_mode() {
    switch (range(0, 4)) {
    case 0: start_rate_ = 0.02; break;
    case 1: start_rate_ = 0.3;  break;
    case 2: start_rate_ = 0.7;  break;
    default: start_rate_ = 1.0; break;
    }
    four_rate_ = chance(0.25) ? 0.9 : 0.35;
    kept_rate_ = chance(0.5) ? 0.85 : 0.45;
    pile_ = chance(0.15);
    mode_end_ = cycle_ + range(40, 3000);
}

void Stimulus::forget() {
    active_ = false;
    fours_.clear();
    threes_.clear();
    have_last_bin_ = false;
}

int Stimulus::random_hits(bool four) {
    int hits = range(0, 0xFFFF);
    int missing = four ? -1 : range(0, 3);
    for (int layer = 0; layer < 4; layer++) {
        int present = 1 << (4 * layer + 3);
        hits = layer == missing ? hits & ~present : hits | present;
    }
    return hits;
}

// Job of the laterality that reaches the ring in this cycle, issued in x
void Stimulus::start_job() {
    long x = engine(cycle_) - STAGES;
    long t_low = (x - ISSUE_LATEST + 1) >> 1;    // ceil((x - 32) / 2)
    long t_high = (x - ISSUE_EARLIEST) >> 1;     // floor((x - 27) / 2)

    while (!threes_.empty() && threes_.begin()->first < crossing(cycle_) - 40)
        threes_.erase(threes_.begin());

    job_ = Job();
    job_.cross = chance(0.5) ? t_low : t_low + range(0, int(t_high - t_low));
    job_.four = chance(four_rate_);
    int roll = range(0, 99);
    job_.lateralities = job_.four ? (roll < 15 ? 2 : roll < 50 ? 3 : 4) : (roll < 60 ? 2 : roll < 90 ? 3 : 4);
    job_.hits = random_hits(job_.four);
    job_.start_cycle = cycle_;

    // Four-layer job whose solution is applied in phase 1 just before a
    // three-layer candidate of bin n = C - 35 is read at phase 0. The
    // job takes the candidate's hits and lands within 16 bins of it.
    if (job_.four && chance(0.4)) {
        for (int n = 2; n <= 4; n++) {
            long apply = cycle_ + n;
            if ((apply & 1) == 0)
                continue;
            long candidate = crossing(apply) - READ_DELAY;
            auto found = threes_.find(candidate);
            if (found == threes_.end())
                continue;
            long low = std::max(candidate + 1, job_.cross + BIN_LOW + 1);
            long high = std::min(candidate + 16, job_.cross + BIN_HIGH);
            if (low > high)
                continue;
            job_.lateralities = n;
            job_.hits = found->second | 0x8888;
            job_.ghost_low = low;
            job_.ghost_high = high;
            break;
        }
    }

    // Three-layer job with the hits of a recent four-layer job
    if (!job_.four && !fours_.empty() && chance(0.35)) {
        const Entry& entry = fours_[range(0, int(fours_.size()) - 1)];
        long low = std::max(entry.bin - 16, job_.cross + BIN_LOW);
        long high = std::min(entry.bin + 16, job_.cross + BIN_HIGH);
        if (low <= high) {
            int missing = range(0, 3);
            job_.hits = entry.hits & ~(1 << (4 * missing + 3));
            job_.ghost_low = low;
            job_.ghost_high = high;
        }
    }

    long last_issue = x + job_.lateralities - 1;
    job_.edge_late = last_issue >= 2 * job_.cross + EDGE_LATE_ISSUE;
    active_ = true;
}

// Bin of a laterality, aimed at the hard cases of the ring
long Stimulus::pick_bin(bool kept, long apply_cycle) {
    long low = job_.cross + BIN_LOW;
    long high = job_.cross + BIN_HIGH;

    if (kept && job_.ghost_low <= job_.ghost_high) {
        long bin = job_.ghost_low + range(0, int(job_.ghost_high - job_.ghost_low));
        if (job_.four || chance(0.7))
            return bin;
    }

    if (pile_ && have_last_bin_ && last_bin_ >= low && last_bin_ <= high && chance(0.9))
        return last_bin_;

    int roll = range(0, 99);
    if (roll < 25) {
        // Slot read in the apply cycle or the one after it
        long bin = crossing(apply_cycle) - READ_DELAY + range(0, 1);
        if (bin >= low && bin <= high)
            return bin;
    } else if (roll < 50 && have_last_bin_) {
        if (last_bin_ >= low && last_bin_ <= high)
            return last_bin_;
    } else if (roll < 65) {
        return low;
    }
    return low + range(0, int(high - low));
}

void Stimulus::fill_laterality(Inputs& in) {
    in.valid = true;
    in.first = job_.issued == 0;
    in.last = job_.issued == job_.lateralities - 1;
    in.four = job_.four;
    in.hits = job_.hits;
    in.cross = int(job_.cross & 63);
    in.edge_late = job_.edge_late;

    // A four-layer job is applied once, after its last laterality
    long apply = job_.four ? job_.start_cycle + job_.lateralities : cycle_ + 1;
    in.kept = chance(kept_rate_);
    if (job_.four && in.last && job_.ghost_low <= job_.ghost_high)
        in.kept = true;
    long bin = pick_bin(in.kept, apply);
    long edge = job_.cross + BIN_LOW;
    in.bin = int(bin & 63);
    in.on_edge = in.kept ? bin == edge : chance(0.5);
    in.angle = range(0, 31);
    in.residual = chance(0.5) ? range(0, 2) : in.kept ? range(0, 20) : range(0, 31);
    in.start = chance(0.5) ? range(-2, 2) & 0xFF : range(0, 255);

    if (in.kept) {
        last_bin_ = bin;
        have_last_bin_ = true;
        if (job_.four) {
            fours_.push_back({bin, job_.hits});
            if (fours_.size() > 8)
                fours_.pop_front();
        } else {
            threes_[bin] = job_.hits;
        }
    }
    job_.issued++;
    if (job_.issued == job_.lateralities)
        active_ = false;
}

Inputs Stimulus::next() {
    Inputs in;

    if (cycle_ >= mode_end_)
        new_mode();

    // Reset and clear, now and then and more often in a burst
    bool busy = active_ || start_rate_ >= 0.7;
    if (reset_left_ == 0 && clear_left_ == 0) {
        if (chance(busy ? 1.0 / 8000 : 1.0 / 50000))
            reset_left_ = range(1, 4);
        else if (chance(busy ? 1.0 / 2500 : 1.0 / 20000))
            clear_left_ = chance(0.8) ? 1 : 2;
    }
    in.rst = reset_left_ > 0;
    in.clear = clear_left_ > 0;

    in.count = int(crossing(cycle_) & 63);
    in.phase = int(cycle_ & 1);

    // The pipeline still holds a laterality in the first cycle of a clear
    // or reset, and none after it
    bool first_stop = (in.rst || in.clear) && cycle_ >= quiet_until_;
    if (cycle_ >= quiet_until_ || first_stop) {
        if (!active_ && !first_stop && chance(start_rate_))
            start_job();
        if (active_)
            fill_laterality(in);
    }
    if (!in.valid) {
        in.bin = range(0, 63);
        in.cross = range(0, 63);
        in.hits = range(0, 0xFFFF);
    }

    if (in.rst || in.clear) {
        forget();
        quiet_until_ = cycle_ + 1 + FLUSH_CYCLES;
    }
    if (in.clear)
        clear_left_--;
    if (in.rst) {
        reset_left_--;
        // The count may start anew after a reset
        if (reset_left_ == 0 && chance(0.5))
            count_base_ += range(1, 63);
    }

    cycle_++;
    return in;
}

// ============================================================================
// Comparison
// ============================================================================

static void apply_inputs(Vbins_pair& pair, const Inputs& in) {
    pair.rst = in.rst;
    pair.clear = in.clear;
    pair.cross_count = in.count;
    pair.cross_phase = in.phase;
    pair.job_valid = in.valid;
    pair.job_first = in.first;
    pair.job_last = in.last;
    pair.job_four = in.four;
    pair.job_hits = in.hits;
    pair.job_cross = in.cross;
    pair.job_edge_late = in.edge_late;
    pair.kept = in.kept;
    pair.on_edge = in.on_edge;
    pair.bin = in.bin;
    pair.angle = in.angle;
    pair.residual = in.residual;
    pair.start = in.start;
}

// Angle and hits of a bin of rank zero are not defined (Design
// Specification, 8.5), and the defined-bits mode leaves them out
static uint32_t cand_n_mask(uint32_t value, bool defined) {
    return defined && ((value >> 21) & 0x3F) == 0 ? 0xFFE00000u : 0xFFFFFFFFu;
}

static uint32_t cand_n1_mask(uint32_t value, bool defined) {
    return defined && ((value >> 16) & 0x3F) == 0 ? 0xFFFF0000u : 0xFFFFFFFFu;
}

static bool differ(const Outputs& a, const Outputs& b, bool defined) {
    uint32_t mask_n = cand_n_mask(a.cand_n, defined);
    uint32_t mask_n1 = cand_n1_mask(a.cand_n1, defined);
    return ((a.cand_n ^ b.cand_n) & mask_n) || ((a.cand_n1 ^ b.cand_n1) & mask_n1) ||
           a.late != b.late || a.ghost != b.ghost;
}

static void print_trace(const std::deque<TraceLine>& trace) {
    printf("%10s %3s %3s %5s %2s  %-5s %4s %4s %-4s %4s %2s %2s %2s %3s %4s %3s  %-5s %2s  %7s %6s %1s %1s  %7s %6s %1s %1s\n",
           "cycle", "rst", "clr", "count", "ph", "job", "hits", "t", "edge", "kept", "oe", "bin", "ang",
           "res", "t0", "slot", "apply", "sl", "ref n", "ref n1", "l", "g", "dut n", "dut n1", "l", "g");
    for (const TraceLine& line : trace) {
        const Inputs& in = line.in;
        char job[8] = "-";
        if (in.valid)
            snprintf(job, sizeof job, "%c%c%c%c", in.four ? '4' : '3', in.first ? 'F' : '.',
                     in.last ? 'L' : '.', ' ');
        printf("%10llu %3d %3d %5d %2d  %-5s %04x %4d %-4d %4d %2d %2d %3d %3d %4d %3d  %-5s %2d  %07x %06x %1d %1d  %07x %06x %1d %1d\n",
               (unsigned long long)line.cycle, in.rst, in.clear, in.count, in.phase, job, in.hits,
               in.cross, in.edge_late, in.kept, in.on_edge, in.bin, in.angle, in.residual,
               (int)(int8_t)in.start, in.bin & 31, line.apply ? (line.push ? "push" : line.raise ? "raise" : "same") : "-",
               line.slot, line.reference.cand_n, line.reference.cand_n1, line.reference.late,
               line.reference.ghost, line.changed.cand_n, line.changed.cand_n1, line.changed.late,
               line.changed.ghost);
    }
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->fatalOnError(false);

    uint64_t seed = 1;
    uint64_t cycles = 1000000;
    bool defined = false;
    bool keep_going = false;
    const char* arg;
    if ((arg = context->commandArgsPlusMatch("seed=")) && *arg)
        seed = strtoull(arg + 6, nullptr, 0);
    if ((arg = context->commandArgsPlusMatch("cycles=")) && *arg)
        cycles = strtoull(arg + 8, nullptr, 0);
    if ((arg = context->commandArgsPlusMatch("defined")) && *arg)
        defined = true;
    if ((arg = context->commandArgsPlusMatch("keep_going")) && *arg)
        keep_going = true;

    auto pair = std::make_unique<Vbins_pair>(context.get());
    Stimulus stimulus(seed);

    std::deque<TraceLine> trace;
    std::vector<uint64_t> hard(HARD_COUNT, 0);
    std::deque<uint64_t> pushes;
    uint64_t bursts = 0;
    uint64_t mismatches = 0;
    uint64_t cycle = 0;
    bool stopped = false;

    // Outputs are compared from the first edge in reset on, because the
    // state before it is not defined
    bool armed = false;

    printf("bins-equiv: seed %llu, %llu cycles, %s\n", (unsigned long long)seed,
           (unsigned long long)cycles, defined ? "defined bits (angle and hits of rank zero left out)" : "every bit");

    pair->clk = 0;
    for (cycle = 0; cycle < cycles; cycle++) {
        Inputs in = stimulus.next();
        apply_inputs(*pair, in);
        pair->clk = 0;
        pair->eval();

        TraceLine line;
        line.cycle = cycle;
        line.in = in;
        line.reference = {pair->ref_cand_n, pair->ref_cand_n1, (bool)pair->ref_late, (bool)pair->ref_ghost};
        line.changed = {pair->dut_cand_n, pair->dut_cand_n1, (bool)pair->dut_late, (bool)pair->dut_ghost};
        line.apply = pair->ref_apply;
        line.raise = pair->ref_raise;
        line.push = pair->ref_push;
        line.slot = pair->ref_apply_slot;
        trace.push_back(line);
        if (trace.size() > TRACE_DEPTH)
            trace.pop_front();

        for (int i = 0; i < HARD_COUNT; i++)
            hard[i] += (pair->hard_case >> i) & 1;
        if (pair->ref_push) {
            pushes.push_back(cycle);
            if (pushes.size() > 5)
                pushes.pop_front();
            if (pushes.size() == 5 && cycle - pushes.front() < 16)
                bursts++;
        }
        if (in.rst || in.clear)
            pushes.clear();

        if (armed && differ(line.reference, line.changed, defined)) {
            mismatches++;
            if (mismatches == 1) {
                printf("MISMATCH at cycle %llu (count %d, phase %d)\n", (unsigned long long)cycle, in.count, in.phase);
                printf("  reference  cand_n %07x  cand_n1 %06x  late %d  ghost %d\n", line.reference.cand_n,
                       line.reference.cand_n1, line.reference.late, line.reference.ghost);
                printf("  changed    cand_n %07x  cand_n1 %06x  late %d  ghost %d\n", line.changed.cand_n,
                       line.changed.cand_n1, line.changed.late, line.changed.ghost);
                printf("  last %zu cycles, outputs before the edge of each:\n", trace.size());
                print_trace(trace);
            } else if (mismatches <= 10) {
                printf("MISMATCH at cycle %llu: reference %07x %06x %d %d, changed %07x %06x %d %d\n",
                       (unsigned long long)cycle, line.reference.cand_n, line.reference.cand_n1,
                       line.reference.late, line.reference.ghost, line.changed.cand_n, line.changed.cand_n1,
                       line.changed.late, line.changed.ghost);
            }
            if (!keep_going) {
                cycle++;
                break;
            }
        }

        pair->clk = 1;
        pair->eval();
        armed = armed || in.rst;
        if (context->gotFinish() || context->gotError()) {
            printf("FAIL: a simulation check stopped the run at cycle %llu\n",
                   (unsigned long long)cycle);
            print_trace(trace);
            stopped = true;
            cycle++;
            break;
        }
    }
    pair->final();

    bool missing = false;
    if (!stopped && (mismatches == 0 || keep_going)) {
        printf("%-58s %10s\n", "hard case", "cycles");
        for (int i = 0; i < HARD_COUNT; i++) {
            printf("%-58s %10llu%s\n", HARD_CASES[i], (unsigned long long)hard[i], hard[i] ? "" : "  NOT REACHED");
            missing = missing || hard[i] == 0;
        }
        printf("%-58s %10llu%s\n", BURST_CASE, (unsigned long long)bursts, bursts ? "" : "  NOT REACHED");
        missing = missing || bursts == 0;
    }

    bool pass = !stopped && mismatches == 0 && !missing;
    printf("%s: %llu cycles, %llu mismatches%s\n", pass ? "PASS" : "FAIL", (unsigned long long)cycle,
           (unsigned long long)mismatches, missing && !stopped ? ", a hard case was not reached" : "");
    return pass ? 0 : 1;
}
