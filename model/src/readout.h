// ============================================================================
// readout.h  Accept queue and derandomizer, internal interface
// ============================================================================
#pragma once

#include "dtbx/model.h"

namespace dtbx {

// Event as the builder would write it in full, before the queue decides
struct BuiltEvent {
    Event   event;
    int     window = 16;
    int64_t corrected = 0;     // slot reads with a corrected error
    int64_t uncorrected = 0;
};

int builder_cycles(const DesignConfig& config, int window);
int largest_event(int window);

// Accept queue, derandomizer, drain and eth resets: fills events,
// dropped_accepts and the readout counters of the output
void derandomize(std::vector<BuiltEvent>& built, const DesignConfig& config, Output& output);

}  // namespace dtbx
