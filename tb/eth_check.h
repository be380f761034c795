// ============================================================================
// eth_check.h  Register requests, replies and events against the model
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "dtbx/model.h"
#include "phy.h"
#include "stimulus.h"

namespace tb {

// One request frame from the PHY
struct RequestSpec {
    int64_t crossing = 0;                     // not before the start of this bunch period
    std::vector<dtbx::Operation> operations;
    int sequence = -1;                        // -1 for the request's place in the case
    dtbx::MacAddress source {{0x02, 0x00, 0x00, 0x00, 0x00, 0x01}};
    bool broadcast = false;
    int preamble = 7;
    std::string fault;                        // crc, ethertype, address, kind, count, rx_error
    int after_reset = -1;                     // Domain: sent in the first receive cycle after it ends
    bool chained = false;                     // sent when the reply to the request before it arrives
};

struct EthSpec {
    PhaseProfile receive_phase;
    int64_t data_skew_ps = 0;                 // receive data later than the PHY's centred position
    std::vector<RequestSpec> requests;
    int64_t quiet_from = -1;                  // hits removed from this frame on
    bool drain_schedule = false;              // derandomizer drain taken from the design
};

// Expands a block read (counters, rates, spy) into requests of 32 reads
void add_block_read(EthSpec& eth, int64_t crossing, const std::string& what);

std::vector<uint8_t> request_bytes(const RequestSpec& request, uint16_t sequence);
uint16_t request_sequence(const RequestSpec& request, size_t index);
int request_error_byte(const RequestSpec& request);

// What the simulation saw of the Ethernet side
struct EthRun {
    std::vector<size_t> request_frame;        // per request, index in sent, or -1 until sent
    std::vector<PhyFrameSent> sent;
    std::vector<PhyFrameReceived> received;
    std::vector<int64_t> txc_period_errors;
    std::vector<std::pair<int64_t, uint8_t>> domains;   // every change of the domain resets
    std::vector<std::pair<int64_t, uint8_t>> inject;    // engine cycle, {double, single} pulses
    std::vector<int64_t> word_read;           // engine cycle each derandomizer read reaches the room
    std::array<std::vector<int64_t>, 4> handshakes;   // rises of the request line: engine, rx0, rx1, rx2
    std::vector<std::pair<int64_t, int64_t>> reference_stops;   // eth_ref_clk held low
    double receive_phase_min_ps = 0;
    double receive_phase_max_ps = 0;
    int64_t receive_edges = 0;
    std::array<uint16_t, 1024> mdio_registers {};
    long mdio_reads = 0;
    long mdio_writes = 0;
    std::vector<std::string> mdio_errors;
};

struct EthResult {
    long requests = 0;
    long replies = 0;
    long operations_checked = 0;
    long operations_unchecked = 0;
    long raised_in_reset = 0;                 // line rose in reset, the domain left it before the reply
    long events_compared = 0;
    long events_pending = 0;
    long mismatches = 0;
    std::map<std::string, long> unchecked;    // operations not checked, by reason
    std::vector<std::string> lines;
    void note(const std::string& line);
    void fail(const std::string& line);
};

struct EthContext {
    const std::vector<RequestSpec>& requests;
    const EthRun& run;
    int64_t origin_ps;
    int64_t crossings;
    const std::vector<uint8_t>& timing;
    const std::array<std::vector<dtbx::Frame>, dtbx::kLinks>& frames;
};

// Register writes and eth reset spans that the model needs, from the
// request and reply times of the run; returns an error or ""
std::string eth_model_inputs(const EthContext& context, const EthSpec& spec, dtbx::DesignConfig& config,
                             std::vector<std::string>& notes);

EthResult eth_compare(const EthContext& context, const EthSpec& spec, const dtbx::DesignConfig& config,
                      const std::vector<const dtbx::Output*>& outputs, const std::vector<int64_t>& starts);

}  // namespace tb
