// ============================================================================
// model.h  Bit-exact crossing identifier model, public interface
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace dtbx {

// Every crossing value in this interface is a scenario crossing index:
// index 0 is the first crossing of the scenario. Hit times are in eighths
// of a crossing from the start of crossing 0.

constexpr int kLayers            = 4;
constexpr int kCells             = 48;
constexpr int kLinks             = 3;
constexpr int kGroups            = 24;
constexpr int kOrbitLength       = 3564;
constexpr int kMaxDrift          = 122;
constexpr int kFrontEndAllowance = 4;
constexpr int kReadDelay         = 8;
constexpr int kReleaseDelay      = 12;
constexpr int kReadoutDelay      = 36;
constexpr int kVoteDelay         = 38;
constexpr int kOutputDelay       = 40;
constexpr int kRelockFrames      = 256;

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------

struct TrackSpec {
    int64_t crossing  = 0;
    double  angle_deg = 0.0;
    double  x0        = 0.0;     // half cells at layer 0, wire of cell c at 2c + (l & 1)
    bool    exact     = false;   // no time resolution, every layer efficient
};

struct LinkFault {
    int     link        = 0;
    int64_t first_frame = 0;     // first frame not received
    int64_t end_frame   = 0;     // first frame received again
    bool    clock_stop  = false; // forwarded clock stopped as well
};

enum class FrameFault : uint8_t { kCrc, kInvalidHeader, kLaneMismatch, kOrbitFlag };

struct FrameCorruption {
    int        link  = 0;
    int64_t    frame = 0;
    FrameFault fault = FrameFault::kCrc;
};

struct GeneratorConfig {
    uint64_t seed                = 1;
    int64_t  crossings           = 20000;
    int64_t  first_orbit         = 300;
    double   tracks_per_crossing = 0.0;
    double   max_angle_deg       = 45.0;
    double   x0_min              = -2.0;
    double   x0_max              = 98.0;
    double   layer_inefficiency  = 0.0;
    double   noise_rate_hz       = 0.0;   // per wire
    double   resolution_ns       = 4.0;
    double   kappa               = 0.10;
    int      crossing_phase      = 4;     // eighths from crossing start to the muon passage
    int      fe_allowance        = kFrontEndAllowance;
    double   accept_rate         = 0.0;   // probability per crossing
    int64_t  accept_after        = 0;     // no random accept before this index
    std::vector<int>             dead_wires;   // layer * 48 + cell
    std::vector<TrackSpec>       tracks;       // placed in addition to random ones
    std::vector<int64_t>         accepts;      // listed accept crossings
    std::vector<int64_t>         resyncs;      // listed resync crossings
    std::vector<int64_t>         parity_errors;  // timing words sent with bad parity
    std::vector<LinkFault>       link_faults;
    std::vector<FrameCorruption> corruptions;
};

struct Hit {
    int     layer = 0;
    int     cell  = 0;   // 0..47
    int64_t time  = 0;   // eighths from scenario start
    int     track = -1;  // truth index, -1 for noise
};

struct Track {
    int64_t             crossing  = 0;
    double              angle_deg = 0.0;
    double              x0        = 0.0;
    std::array<int, 4>  cell       {{-1, -1, -1, -1}};  // -1 outside the chamber
    std::array<int, 4>  laterality {{0, 0, 0, 0}};      // 1 right of the wire, 0 left
    std::array<int, 4>  drift      {{-1, -1, -1, -1}};  // eighths, quantized
    std::array<bool, 4> recorded   {{false, false, false, false}};
    int layers() const;   // recorded layers
};

struct Scenario {
    GeneratorConfig               config;
    std::vector<Track>            tracks;
    std::array<std::vector<Hit>, kLinks> hits;   // per board, time order
    std::vector<int64_t>          accepts;
    std::vector<int64_t>          resyncs;
};

Scenario generate(const GeneratorConfig& config);

// ----------------------------------------------------------------------------
// Front end and timing stream
// ----------------------------------------------------------------------------

enum class FrameState : uint8_t { kSent, kLost, kClockStopped };

struct Frame {
    FrameState              state = FrameState::kSent;
    bool                    valid = false;
    bool                    orbit = false;
    uint32_t                hit   = 0;   // 24-bit word with CRC, 0 when idle
    std::array<uint8_t, 4>  lanes {{0, 0, 0, 0}};   // lane 0 first, MSB sent first
};

struct FrontEnd {
    std::vector<Frame> frames;     // one per crossing index
    int64_t sent      = 0;
    int64_t discarded = 0;         // older than the allowance when their turn came
    std::vector<int64_t> frame_of_hit;   // per hit of the board, frame index or -1
};

FrontEnd frontend(const Scenario& scenario, int board);

// 4-bit word per crossing: bit 3 orbit, bit 2 accept, bit 1 resync, bit 0 parity
std::vector<uint8_t> timing_stream(const Scenario& scenario);

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------

struct MemoryError {
    int      link    = 0;
    int64_t  frame   = 0;    // latency buffer slot written by this frame
    uint64_t flips   = 0;    // bits of the 39-bit code word inverted after the write
};

// Register write that reaches its domain at phase 0 of a crossing index
struct RegisterWrite {
    int64_t  crossing = 0;
    uint16_t address  = 0;
    uint32_t data     = 0;
};

enum class DrainMode : uint8_t { kImmediate, kLineRate, kSchedule };

// Engine cycles are 2 x index + phase on the scenario scale
struct ResetSpan {
    int64_t first = 0;       // first engine cycle in reset
    int64_t end   = 0;       // first engine cycle out of reset
};

struct DesignConfig {
    std::array<uint64_t, kLinks> wire_enable {{~0ull, ~0ull, ~0ull}};  // bit = channel
    int  accept_latency   = 500;
    int  window           = 16;
    int  rate_gate_orbits = 1;
    int64_t sync_crossing = -1;   // orbit word that starts the count, -1 by the decoder rule
    bool trace            = false;
    std::vector<MemoryError> memory_errors;
    std::vector<RegisterWrite> writes;

    // Derandomizer drain and eth resets
    DrainMode            drain = DrainMode::kImmediate;
    std::vector<int64_t> drain_cycles;     // kSchedule: cycle each word read reaches the room, in order
    std::vector<ResetSpan> eth_resets;
    int  builder_cycles   = -1;           // cycles per full event, -1 for 3 (W + 5) + W + 8
};

struct OutputFrame {
    bool                    valid = false;
    bool                    orbit = false;
    uint32_t                word  = 0;
    std::array<uint8_t, 4>  lanes {{0, 0, 0, 0}};
};

struct Primitive {
    int64_t  crossing  = 0;   // n
    uint32_t word      = 0;
    int      quality   = 0;
    int      group     = 0;
    int      angle     = 0;
    int      count     = 0;
    bool     link_flag = false;
    bool     sync_flag = false;
};

struct EngineCounters {
    int64_t overflow      = 0;
    int64_t cut           = 0;
    int64_t displaced     = 0;
    int64_t out_of_window = 0;
    int64_t ghost         = 0;
    int64_t queue_full    = 0;   // kept solutions that found the solution queue full
    int64_t late          = 0;   // solutions applied after their bin was read
};

struct LinkCounters {
    int64_t frames_ok = 0;
    int64_t missing   = 0;
    int64_t bad       = 0;
    int64_t hits      = 0;
    int64_t late      = 0;
    int64_t stale     = 0;
    int64_t masked    = 0;
    int64_t relocks   = 0;
};

struct VoteCounters {
    int64_t primitives = 0;
    int64_t duplicates = 0;
};

struct TimingCounters {
    int64_t parity_errors    = 0;
    int64_t misplaced_orbits = 0;
    int64_t accepts          = 0;
    int64_t resyncs          = 0;
};

struct ReadoutCounters {
    int64_t events_built    = 0;   // full and short events written
    int64_t ecc_corrected   = 0;   // slot reads
    int64_t ecc_uncorrected = 0;
    int64_t overflows       = 0;   // short events and dropped accepts
};

struct Event {
    int64_t               accept   = 0;   // crossing of the accept word
    int64_t               crossing = 0;   // c
    std::vector<uint32_t> words;
    uint32_t              number   = 0;     // accepts since the engine reset
    bool                  truncated = false;  // short event, flag bit 2
    int64_t               taken    = 0;     // engine cycle the builder takes the accept
    int64_t               written  = 0;     // engine cycle of the last word
    int64_t               left     = -1;    // engine cycle it leaves the derandomizer, -1 lost
    int                   sequence = -1;    // event frame sequence, -1 lost
};

struct RateGate {
    int                      link      = 0;
    int64_t                  end_frame = 0;
    std::array<uint32_t, 64> counts {};
};

struct TraceRecord {
    enum Kind : uint8_t { kQueueDrop, kPop, kIssue, kCut, kAccumulate, kReadout, kVote };
    Kind     kind     = kPop;
    int      group    = 0;
    int64_t  cycle    = 0;    // 2 * index + phase
    int64_t  crossing = 0;    // hit crossing (queue, pop, issue, cut) or bin
    int      layer    = 0;
    int      j        = 0;
    int      slot     = 0;
    int      fine     = 0;
    int      entry    = -1;
    int      combo    = 0;
    int      jobs     = 0;
    std::array<int64_t, 4> lane_bin {{0, 0, 0, 0}};      // kept or out of window
    std::array<int32_t, 4> lane_t0 {{0, 0, 0, 0}};       // eighths from the hit's crossing
    std::array<int32_t, 4> lane_residual {{0, 0, 0, 0}}; // larger of abs(r1), abs(r2)
    std::array<uint8_t, 4> lane_status {{0, 0, 0, 0}};   // LaneStatus
    uint32_t value    = 0;    // rank or hits, by kind
};

// Frames first to end - 1 of a link in the running state, first an orbit frame
struct LinkRun {
    int     link  = 0;
    int64_t first = 0;
    int64_t end   = 0;
};

enum LaneStatus : uint8_t { kLaneIdle, kLaneKept, kLaneRange, kLaneStraight, kLaneWindow };

struct Output {
    int64_t                      sync_crossing = -1;   // orbit word where the count starts
    std::vector<OutputFrame>     frames;               // per crossing index
    std::vector<Primitive>       primitives;           // n from sync_crossing on
    std::array<EngineCounters, kGroups> engines;
    std::array<LinkCounters, kLinks>    links;
    VoteCounters                 vote;
    TimingCounters               timing;
    std::vector<Event>           events;
    std::vector<int64_t>         dropped_accepts;      // accept indices without an event
    ReadoutCounters              readout;
    std::vector<RateGate>        rates;
    std::vector<LinkRun>         link_runs;
    std::vector<TraceRecord>     trace;
};

Output run_design(const std::array<std::vector<Frame>, kLinks>& frames,
                  const std::vector<uint8_t>& timing,
                  const DesignConfig& config);

// ----------------------------------------------------------------------------
// Codes
// ----------------------------------------------------------------------------

uint32_t crc3(uint32_t bits23to3);                 // 21 data bits, MSB first
uint32_t hit_word(int layer, int cell_in_board, int orbit_crossing, int fine);
uint32_t keystream(int orbit_position);            // 24 bits, first output in bit 23
std::array<uint8_t, 4> encode_lanes(bool valid, bool orbit, uint32_t payload, int orbit_position);
uint64_t secded_encode(uint32_t data);              // 39 bits
uint32_t secded_decode(uint64_t code, bool& corrected, bool& uncorrected);

std::string format_trace(const TraceRecord& record);

// ----------------------------------------------------------------------------
// Ethernet frames
// ----------------------------------------------------------------------------

using MacAddress = std::array<uint8_t, 6>;

constexpr uint16_t   kEtherType       = 0x88B5;
constexpr MacAddress kBoardAddress    {{0x02, 0x44, 0x54, 0x42, 0x58, 0x00}};
constexpr MacAddress kBroadcast       {{0xff, 0xff, 0xff, 0xff, 0xff, 0xff}};
constexpr int        kMinimumFrame    = 60;    // bytes before the CRC
constexpr int        kMaxOperations   = 32;

enum FrameKind : uint8_t { kRequestFrame = 1, kReplyFrame = 2, kEventFrame = 3 };
enum BusStatus : uint8_t { kStatusOk = 0, kStatusTimeout = 1, kStatusAddress = 2 };

struct Operation {
    bool     write   = false;
    uint16_t address = 0;
    uint32_t data    = 0;
    uint8_t  status  = kStatusOk;   // replies only
};

// IEEE 802.3 CRC-32, reflected, initial value and final inversion all ones
uint32_t crc32(const uint8_t* data, size_t size);
uint32_t crc32(const std::vector<uint8_t>& data);

// Preamble, delimiter, header, payload words, zero padding to 60 bytes, CRC
std::vector<uint8_t> ethernet_frame(const MacAddress& destination, const MacAddress& source,
                                    const std::vector<uint32_t>& words, int preamble = 7);
std::vector<uint32_t> request_words(uint16_t sequence, const std::vector<Operation>& operations);
std::vector<uint32_t> reply_words(uint16_t sequence, const std::vector<Operation>& operations);
std::vector<uint32_t> event_words(uint16_t sequence, const std::vector<uint32_t>& event);
std::vector<uint8_t> request_frame(uint16_t sequence, const std::vector<Operation>& operations,
                                   const MacAddress& source, const MacAddress& destination = kBoardAddress,
                                   int preamble = 7);

enum class FrameError : uint8_t {
    kNone, kPreamble, kDelimiter, kShort, kCrc, kAddress, kEtherType, kKind, kReserved, kCount,
    kLength, kPadding, kReceiveError
};
const char* frame_error_name(FrameError error);

struct DecodedFrame {
    FrameError             error    = FrameError::kNone;
    MacAddress             destination {};
    MacAddress             source {};
    int                    kind     = 0;
    uint16_t               sequence = 0;
    std::vector<Operation> operations;    // request and reply
    std::vector<uint32_t>  event;         // event words, header 0 to trailer
    size_t                 length   = 0;  // bytes from destination to CRC, CRC excluded
};

// A frame as the design transmits it: seven preamble bytes, zero padding,
// reserved bits zero, reply and event contents consistent
DecodedFrame decode_transmitted(const std::vector<uint8_t>& bytes);

// Receive rule of a request: kNone when the frame is taken
DecodedFrame decode_received(const std::vector<uint8_t>& bytes, bool receive_error = false);

// ----------------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------------

enum class Access : uint8_t { kReadWrite, kReadOnly, kWriteOnly };
enum class Domain : uint8_t { kEth, kEngine, kRx };

struct RegisterInfo {
    std::string name;
    uint16_t    address = 0;
    Access      access  = Access::kReadOnly;
    Domain      domain  = Domain::kEth;
    int         link    = 0;       // kRx
    uint32_t    reset   = 0;
    uint32_t    mask    = 0xffffffff;   // bits kept on a write
    bool        counter = false;   // saturating, clear on read
};

// False for an address outside the map
bool register_info(uint16_t address, RegisterInfo& info);

struct EthCounters {
    int64_t frames_taken     = 0;
    int64_t frames_discarded = 0;
    int64_t requests_lost    = 0;
    int64_t replies_sent     = 0;
    int64_t events_sent      = 0;
};

struct SpyCapture {
    int                    source   = 0;    // 0..2 link, 3 primitive
    uint32_t               start    = 0;    // SPY_START
    int64_t                armed    = -1;   // crossing index of the arm write
    int64_t                first    = -1;   // index of the first captured frame, -1 never
    int                    captured = 0;    // frames captured by the end of the streams
    std::array<uint32_t, 1024> words {};
    std::array<bool, 1024>     known {};    // false where the model cannot give the bytes
};

// 1,024 frames of a source from the frame at SPY_START, after the arm write
SpyCapture spy_capture(const std::array<std::vector<Frame>, kLinks>& frames, const Output& output,
                       int source, uint32_t start, int64_t armed);

// Register state of a design after a run, with the run's counters loaded
class RegisterFile {
public:
    RegisterFile();
    explicit RegisterFile(const Output& output, const DesignConfig& config = DesignConfig());

    // One bus operation, reads clear counters
    Operation execute(const Operation& operation);
    std::vector<Operation> execute(const std::vector<Operation>& operations);

    // Static settings of the engine and eth registers as a design configuration
    DesignConfig design_config(const DesignConfig& base = DesignConfig()) const;

    // Domains without a clock or in reset answer nothing, so accesses time out
    bool engine_available = true;
    std::array<bool, kLinks> rx_available {{true, true, true}};

    // Inputs the model cannot derive
    uint32_t status_bits = 0;                  // STATUS value
    std::array<uint16_t, 1024> phy_registers {};  // MDIO, phy * 32 + register
    EthCounters eth;
    SpyCapture spy;

    // Effects a test forms from, cleared by the caller
    uint32_t soft_reset = 0;                   // bits written to SOFT_RESET
    std::vector<uint32_t> ecc_inject;          // ECC_INJECT values written

    void eth_reset();                          // eth registers and counters to reset values
    uint32_t peek(uint16_t address) const;     // value without side effects, 0 outside the map

private:
    std::map<uint16_t, uint32_t> values_;      // stored registers and counters by address
    uint32_t mdio_data_ = 0;
};

// ----------------------------------------------------------------------------
// Ethernet unit: request intake, bridge, event frames, eth and eth_rx resets
// ----------------------------------------------------------------------------

enum class Intake : uint8_t { kTaken, kDiscarded, kLost };

class EthernetPort {
public:
    explicit EthernetPort(RegisterFile& registers) : registers_(registers) {}

    // A frame received in full; fifo_full says the eth_rx FIFO had no room
    Intake receive(const std::vector<uint8_t>& bytes, bool receive_error = false, bool fifo_full = false);

    // Executes the waiting requests in order and returns their reply frames
    std::vector<std::vector<uint8_t>> execute();

    // Frame of an event that left the derandomizer
    std::vector<uint8_t> event_frame(const Event& event);

    void eth_reset();       // waiting requests lost, counters and sequence restart
    void eth_rx_reset();    // waiting requests lost

    size_t waiting() const { return waiting_.size(); }
    const MacAddress& event_destination() const { return destination_; }

private:
    struct Waiting {
        uint16_t               sequence = 0;
        MacAddress             source {};
        std::vector<Operation> operations;
    };
    RegisterFile&        registers_;
    std::vector<Waiting> waiting_;
    MacAddress           destination_ = kBroadcast;
};

}  // namespace dtbx
