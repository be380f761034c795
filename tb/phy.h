// ============================================================================
// phy.h  RGMII PHY model with drifting receive clock
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "stimulus.h"
#include "tb_common.h"

namespace tb {

// A frame as the PHY put it on the receive pins
struct PhyFrameSent {
    int64_t not_before_ps = 0;
    std::vector<uint8_t> bytes;          // preamble to CRC
    int error_byte = -1;                 // byte sent with RX_ER, -1 for none
    int64_t start_ps = -1;               // rising edge of the first preamble nibble
    int64_t delimiter_ps = -1;           // rising edge of the delimiter
    int64_t end_ps = -1;                 // falling edge of the last byte
};

// A frame taken from the transmit pins
struct PhyFrameReceived {
    int64_t start_ps = 0;                // rising eth_txc edge of the first byte
    int64_t end_ps = 0;                  // falling edge of the last byte
    std::vector<uint8_t> bytes;
    bool transmit_error = false;
    int64_t gap_bytes = -1;              // idle bytes since the previous frame, -1 for the first
};

// A frame of the given length whose payload repeats the delimiter byte, so
// a receiver that restarts in mid-frame and takes any 0xD5 as a start is
// caught
std::vector<uint8_t> filler_frame(int bytes);

class PhyModel : public Source {
public:
    PhyModel(int64_t reference_origin_ps, int64_t receive_origin_ps, int64_t crossing_origin_ps,
             const PhaseProfile& receive_phase, int64_t end_ps, int64_t data_skew_ps = 0);

    // Queues a frame that starts at a rising receive clock edge no earlier
    // than the given time, after the previous one and its gap; returns its
    // index in sent
    size_t send(int64_t not_before_ps, const std::vector<uint8_t>& bytes, int error_byte = -1);
    bool idle(int64_t time_ps) const;

    // Holds eth_ref_clk low from the first edge at or after from_ps until
    // to_ps, and restarts it in its own phase
    void stop_reference(int64_t from_ps, int64_t to_ps);
    void fire(Pins& pins) override;

    // Transmit pins as evaluated after each time step
    void observe(int64_t time_ps, int txc, int tx_ctl, int txd);

    // Management interface: the PHY answers clause 22 frames from its table
    void observe_mdio(int64_t time_ps, int mdc, int mdio, Pins& pins);
    static uint16_t initial_register(int index);
    std::array<uint16_t, 1024> mdio_registers {};
    long mdio_reads = 0;
    long mdio_writes = 0;
    std::vector<std::string> mdio_errors;

    std::vector<PhyFrameSent> sent;
    std::vector<PhyFrameReceived> received;
    std::vector<int64_t> txc_period_errors;   // rising eth_txc edges that end a wrong period
    int64_t receive_edges = 0;
    double receive_phase_min_ps = 0;
    double receive_phase_max_ps = 0;

private:
    int64_t edge_ps(int64_t half) const;
    void plan();

    int64_t reference_origin_ps_;
    int64_t receive_origin_ps_;
    int64_t crossing_origin_ps_;
    PhaseProfile receive_phase_;
    int64_t end_ps_;
    int64_t data_lead_ps_;

    int64_t reference_next_;
    std::vector<std::pair<int64_t, int64_t>> reference_stops_;
    int64_t clock_half_ = 0;        // next receive clock edge, even halves rise
    int64_t data_half_ = 0;         // next half whose data is not yet on the pins
    int64_t applied_half_ = -1;     // last half whose data went on the pins
    int64_t data_next_ = kNever;    // time of the next data change
    uint8_t data_value_ = 0;        // {ctl, rxd[3:0]} for data_half_
    uint8_t pins_value_ = 0;

    std::deque<size_t> queue_;       // frames waiting for the line
    size_t active_ = 0;
    int64_t active_first_half_ = -1; // half of the first nibble of the frame on the line
    int64_t free_half_ = 0;          // first half at which a new frame may start

    // transmit side
    int last_txc_ = 0;
    int64_t last_rise_ps_ = -1;
    int rise_ctl_ = 0;
    int rise_data_ = 0;
    bool in_frame_ = false;
    int64_t idle_bytes_ = -1;
    PhyFrameReceived current_;

    // management side
    int last_mdc_ = 0;
    int ones_ = 0;
    int bits_ = -1;                  // bits of the frame after the preamble, -1 outside one
    uint32_t shift_ = 0;
    bool reading_ = false;
    int drive_from_ = 0;             // frame bit whose sampling edge is followed by the next drive
    uint16_t read_value_ = 0;
};

// Loopback of the receive pins into the transmit decoder, and once more
// with a wrong sampling point that must fail
int phy_self_test();

}  // namespace tb
