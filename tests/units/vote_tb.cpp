// ============================================================================
// vote_tb.cpp  Vote against its reference, cycle by cycle
// ============================================================================

#include "Vvote_pair.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>

static const int GROUPS = 24;
static const int N_BITS = 28;    // ghost, rank, angle, hits of bin n
static const int N1_BITS = 22;   // rank, hits of bin n+1

// ============================================================================
// Stimulus
// ============================================================================

// Candidates of one crossing, hits as four nibbles {present, j[1:0], parity}
struct Bins {
    bool ghost[GROUPS];
    unsigned rank_n[GROUPS];
    unsigned angle[GROUPS];
    unsigned hits_n[GROUPS];
    unsigned rank_n1[GROUPS];
    unsigned hits_n1[GROUPS];
};

// Stimulus modes, changed every few hundred cycles. In MODE_ALONE most bins
// n-1 and n+1 are empty, so that candidates survive their own group and the
// neighbour tests decide.
enum Mode { MODE_TIES, MODE_WIDE, MODE_SPARSE, MODE_SHARED, MODE_ALONE, MODE_EMPTY, MODES };

class Stimulus {
public:
    explicit Stimulus(uint32_t seed) : random_(seed) {}

    void next_mode() { mode_ = (Mode)below(MODES); }

    // A rank {q, cnt} as the engine gives it: zero, or q 1 or 2 with cnt 1 to 15
    unsigned rank(bool later = false) {
        unsigned empty = 25;
        if (mode_ == MODE_SPARSE || mode_ == MODE_ALONE && !later)
            empty = 70;
        if (mode_ == MODE_EMPTY || mode_ == MODE_ALONE && later)
            empty = 97;
        if (below(100) < empty)
            return 0;
        unsigned q = 1 + below(2);
        unsigned count = mode_ == MODE_WIDE ? 1 + below(15) : 1 + below(2);
        return q << 4 | count;
    }

    unsigned hits() {
        unsigned word = 0;
        for (int layer = 0; layer < 4; layer++)
            if (below(100) < 60)
                word |= (8u | below(8)) << (4 * layer);
        return word;
    }

    void draw(Bins& bins, const Bins& loaded) {
        for (int g = 0; g < GROUPS; g++) {
            bins.ghost[g] = below(100) < 20;
            bins.rank_n[g] = rank();
            bins.angle[g] = below(32);
            bins.hits_n[g] = hits();
            bins.rank_n1[g] = rank(true);
            bins.hits_n1[g] = hits();
        }

        // Hits in the shared cells of two neighbours, in each pairing of bins
        // that the vote tests. Bin n-1 is what the vote loaded as bin n last.
        unsigned shared = mode_ == MODE_SHARED ? 50 : 12;
        for (int g = 0; g + 1 < GROUPS; g++)
            for (int layer = 0; layer < 4; layer++) {
                if (below(100) >= shared)
                    continue;
                unsigned key = below(4);
                unsigned lower = 0xCu | key;
                unsigned upper = 0x8u | key;
                int shift = 4 * layer;
                switch (below(5)) {
                case 0:
                    put(bins.hits_n[g], shift, lower);
                    put(bins.hits_n[g + 1], shift, upper);
                    break;
                case 1:
                    put(bins.hits_n[g], shift, lower);
                    put(bins.hits_n1[g + 1], shift, upper);
                    break;
                case 2:
                    put(bins.hits_n1[g], shift, lower);
                    put(bins.hits_n[g + 1], shift, upper);
                    break;
                case 3:
                    if ((loaded.hits_n[g + 1] >> shift & 0xCu) == 0x8u)
                        put(bins.hits_n[g], shift, 0xCu | (loaded.hits_n[g + 1] >> shift & 3u));
                    break;
                default:
                    if ((loaded.hits_n[g] >> shift & 0xCu) == 0xCu)
                        put(bins.hits_n[g + 1], shift, 0x8u | (loaded.hits_n[g] >> shift & 3u));
                    break;
                }
                // Equal ranks across the pair make the tie rules decide
                if (below(2)) {
                    bins.rank_n[g + 1] = bins.rank_n[g];
                    bins.rank_n1[g] = bins.rank_n[g + 1];
                }
            }
    }

    unsigned below(unsigned limit) { return (unsigned)(random_() % limit); }

private:
    static void put(unsigned& word, int shift, unsigned nibble) {
        word = (word & ~(0xFu << shift)) | nibble << shift;
    }

    std::mt19937 random_;
    Mode mode_ = MODE_TIES;
};

template <typename Wide>
static void set_bits(Wide& wide, int low, int width, unsigned value) {
    for (int bit = 0; bit < width; bit++) {
        int position = low + bit;
        uint32_t mask = 1u << (position % 32);
        if (value >> bit & 1u)
            wide[position / 32] |= mask;
        else
            wide[position / 32] &= ~mask;
    }
}

static void drive(Vvote_pair& top, const Bins& bins) {
    for (int g = 0; g < GROUPS; g++) {
        set_bits(top.cand_n, N_BITS * g + 27, 1, bins.ghost[g]);
        set_bits(top.cand_n, N_BITS * g + 21, 6, bins.rank_n[g]);
        set_bits(top.cand_n, N_BITS * g + 16, 5, bins.angle[g]);
        set_bits(top.cand_n, N_BITS * g, 16, bins.hits_n[g]);
        set_bits(top.cand_n1, N1_BITS * g + 16, 6, bins.rank_n1[g]);
        set_bits(top.cand_n1, N1_BITS * g, 16, bins.hits_n1[g]);
    }
}

// ============================================================================
// Run
// ============================================================================

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    long cycles = 1000000;
    for (int i = 1; i < argc; i++) {
        if (std::strncmp(argv[i], "+seed=", 6) == 0)
            seed = (uint32_t)std::strtoul(argv[i] + 6, nullptr, 0);
        if (std::strncmp(argv[i], "+cycles=", 8) == 0)
            cycles = std::strtol(argv[i] + 8, nullptr, 0);
    }

    Vvote_pair top;
    Stimulus stimulus(seed);
    Bins bins = {};
    Bins loaded = {};

    // The phase source behaves as the timing decoder: it alternates, and at
    // a lock, never in two cycles in a row, it may repeat a phase
    bool decoder_phase = false;
    bool vote_phase = false;
    bool locked_last = false;
    int reset_cycles = 4;

    long mismatches = 0;
    long strobes = 0;
    long primitives = 0;
    long duplicates = 0;
    long repeats = 0;
    long resets = 0;
    unsigned most_duplicates = 0;

    for (long cycle = 0; cycle < cycles; cycle++) {
        if (cycle % 300 == 0)
            stimulus.next_mode();
        if (reset_cycles == 0 && stimulus.below(5000) == 0) {
            reset_cycles = 1 + stimulus.below(4);
            resets++;
        }
        bool rst = reset_cycles > 0;
        if (rst)
            reset_cycles--;

        bool lock = !rst && !locked_last && stimulus.below(500) == 0;
        bool phase_next = lock ? stimulus.below(2) != 0 : !decoder_phase;
        repeats += phase_next == decoder_phase;
        locked_last = lock;

        // Candidates matter only at the edges that load them
        if (vote_phase || cycle == 0) {
            stimulus.draw(bins, loaded);
            drive(top, bins);
        }
        top.rst = rst;
        top.phase_next = phase_next;
        top.clk = 0;
        top.eval();

        top.clk = 1;
        top.eval();
        if (vote_phase && !rst)
            loaded = bins;
        vote_phase = rst ? false : phase_next;
        decoder_phase = rst ? false : phase_next;

        if (top.result != top.expected) {
            std::printf("cycle %ld: vote %07x, reference %07x\n", cycle, top.result, top.expected);
            if (++mismatches == 10) {
                std::printf("stopped at cycle %ld\n", cycle);
                cycles = cycle + 1;
                break;
            }
        }
        if (top.expected >> 5 & 1u) {
            strobes++;
            unsigned count = top.expected & 31u;
            duplicates += count;
            if (count > most_duplicates)
                most_duplicates = count;
        }
        if (top.expected >> 23 != 0)
            primitives++;
    }
    top.final();

    std::printf("%ld cycles, seed %u, %ld resets, %ld repeated phases\n", cycles, seed, resets, repeats);
    std::printf("%ld crossings, %ld primitive cycles, %ld duplicates, at most %u in one crossing\n",
                strobes, primitives, duplicates, most_duplicates);
    if (mismatches != 0 || strobes == 0 || primitives == 0 || duplicates == 0) {
        std::printf("FAIL %ld cycles with a different output\n", mismatches);
        return 1;
    }
    std::printf("PASS every output equal in every cycle\n");
    return 0;
}
