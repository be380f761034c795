// ============================================================================
// stimulus.h  Pin drivers for clocks, timing stream, links and PHY
// ============================================================================

#pragma once

#include <cstdint>
#include <limits>
#include <utility>
#include <vector>

#include "dtbx/model.h"
#include "tb_common.h"

namespace tb {

constexpr int64_t kNever = std::numeric_limits<int64_t>::max();

// Input pin values, copied into the simulated top before every evaluation
struct Pins {
    uint8_t bunch_clk = 0;
    uint8_t ttc = 0;
    uint8_t link_clk[kLinks] = {0, 0, 0};
    uint8_t link_data[kLinks] = {0, 0, 0};
    uint8_t eth_ref_clk = 0;
    uint8_t eth_rxc = 0;
    uint8_t eth_rx_ctl = 0;
    uint8_t eth_rxd = 0;
    uint8_t mdio_drive = 0;
    uint8_t mdio_value = 0;
};

class Source {
public:
    virtual ~Source() = default;
    int64_t next_ps() const { return next_ps_; }
    virtual void fire(Pins& pins) = 0;

protected:
    int64_t next_ps_ = kNever;
};

// Piecewise linear phase against crossing index, in picoseconds
struct PhaseProfile {
    std::vector<std::pair<double, double>> points;
    double at(double crossing) const;
};

class BunchClock : public Source {
public:
    BunchClock(int64_t origin_ps, int64_t end_ps);
    void fire(Pins& pins) override;

    // Holds the clock low from the first falling edge at or after from_ps
    // to the first rising edge of its own phase at or after to_ps; returns
    // the time of the first rising edge left out
    int64_t stop(int64_t from_ps, int64_t to_ps);

private:
    void skip();
    std::vector<std::pair<int64_t, int64_t>> stops_;
    int64_t origin_ps_;
    int64_t end_ps_;
    int64_t edge_ = 0;
};

class TimingSource : public Source {
public:
    TimingSource(const std::vector<uint8_t>& words, int64_t origin_ps);
    void fire(Pins& pins) override;

private:
    int bit_at(int64_t index) const;
    void advance();

    const std::vector<uint8_t>& words_;
    int64_t origin_ps_;
    int64_t index_ = -1;
    int level_ = 0;
    int pending_ = 0;
};

enum class LossMode { kGarbage, kStop };

struct LinkPlan {
    int link = 0;
    int64_t origin_ps = 0;          // frame 0, bit 0, before phase and skew
    PhaseProfile phase;
    int64_t lane_skew_ps[kLanes] = {0, 0, 0, 0};
    int64_t clock_offset_ps = kBitPs / 2;
    LossMode loss_mode = LossMode::kGarbage;
    uint64_t seed = 1;
};

class LinkSource : public Source {
public:
    LinkSource(const LinkPlan& plan, const std::vector<dtbx::Frame>& frames);
    void fire(Pins& pins) override;

private:
    static constexpr int kStreams = kLanes + 1;   // four lanes, then the clock
    int level_at(int stream, int64_t bit) const;
    int64_t time_at(int stream, int64_t bit) const;
    void advance(int stream);
    void refresh();

    LinkPlan plan_;
    const std::vector<dtbx::Frame>& frames_;
    int64_t last_bit_;
    int64_t bit_[kStreams];
    int level_[kStreams];
    int pending_[kStreams];
    int64_t time_[kStreams];
};

}  // namespace tb
