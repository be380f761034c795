// ============================================================================
// secded_check.cpp  RTL SECDED against the model's code, bit for bit
// ============================================================================

#include <cstdio>
#include <random>

#include "Vsecded_pair.h"
#include "dtbx/model.h"

int main(int argc, char** argv)
{
    Vsecded_pair pair;
    std::mt19937_64 random(argc > 1 ? std::stoull(argv[1]) : 1);
    long passed = 0;
    long failed = 0;

    auto decode = [&](uint64_t code) {
        pair.code_in = code;
        pair.clk = 0;
        pair.eval();
        pair.clk = 1;
        pair.eval();
    };

    for (int trial = 0; trial < 4000; ++trial) {
        uint32_t data = uint32_t(random());
        if (trial < 32)
            data = 1u << trial;
        pair.data = data;
        pair.eval();
        uint64_t code = dtbx::secded_encode(data);
        if (uint64_t(pair.code) != code) {
            if (++failed <= 10)
                std::printf("FAIL encode %08x: rtl %010llx, model %010llx\n", data,
                            (unsigned long long)pair.code, (unsigned long long)code);
        } else
            ++passed;

        // Clean word, every single flip and a sample of double flips
        for (int first = -1; first < 39; ++first)
            for (int second = first; second < 39; second += (first < 0 ? 39 : 7)) {
                uint64_t word = code;
                if (first >= 0)
                    word ^= 1ull << first;
                if (second > first)
                    word ^= 1ull << second;
                bool corrected = false;
                bool uncorrected = false;
                uint32_t expected = dtbx::secded_decode(word, corrected, uncorrected);
                decode(word);
                bool same = pair.corrected == corrected && pair.uncorrected == uncorrected &&
                            (uncorrected || pair.decoded == expected);
                if (same)
                    ++passed;
                else if (++failed <= 10)
                    std::printf("FAIL decode %010llx: rtl %08x %d %d, model %08x %d %d\n",
                                (unsigned long long)word, pair.decoded, pair.corrected,
                                pair.uncorrected, expected, corrected, uncorrected);
            }
    }

    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
