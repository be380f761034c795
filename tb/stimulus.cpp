// ============================================================================
// stimulus.cpp  Pin drivers for clocks, timing stream, links and PHY
// ============================================================================

#include "stimulus.h"

#include <algorithm>
#include <cmath>

namespace tb {

namespace {

uint64_t mix(uint64_t value)
{
    value += 0x9e3779b97f4a7c15ull;
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
    return value ^ (value >> 31);
}

}  // namespace

double PhaseProfile::at(double crossing) const
{
    if (points.empty())
        return 0.0;
    if (crossing <= points.front().first)
        return points.front().second;
    if (crossing >= points.back().first)
        return points.back().second;
    auto upper = std::upper_bound(points.begin(), points.end(), crossing,
                                  [](double c, const std::pair<double, double>& p) { return c < p.first; });
    auto lower = upper - 1;
    double span = upper->first - lower->first;
    double fraction = span > 0 ? (crossing - lower->first) / span : 0.0;
    return lower->second + fraction * (upper->second - lower->second);
}

// ============================================================================
// Bunch clock
// ============================================================================

BunchClock::BunchClock(int64_t origin_ps, int64_t end_ps) : origin_ps_(origin_ps), end_ps_(end_ps)
{
    next_ps_ = origin_ps_;
}

void BunchClock::fire(Pins& pins)
{
    pins.bunch_clk = (edge_ % 2 == 0) ? 1 : 0;
    ++edge_;
    skip();
}

int64_t BunchClock::stop(int64_t from_ps, int64_t to_ps)
{
    stops_.push_back({from_ps, to_ps});
    int64_t first = (from_ps - origin_ps_ + kCrossingPs - 1) / kCrossingPs;
    if (next_ps_ != kNever)
        skip();
    return origin_ps_ + first * kCrossingPs;
}

// The next edge, leaving out the rising edges inside a stop
void BunchClock::skip()
{
    for (const auto& stop : stops_)
        while (edge_ % 2 == 0 && origin_ps_ + edge_ * (kCrossingPs / 2) >= stop.first &&
               origin_ps_ + edge_ * (kCrossingPs / 2) < stop.second)
            edge_ += 2;
    next_ps_ = origin_ps_ + edge_ * (kCrossingPs / 2);
    if (next_ps_ > end_ps_)
        next_ps_ = kNever;
}

// ============================================================================
// Timing stream
// ============================================================================

TimingSource::TimingSource(const std::vector<uint8_t>& words, int64_t origin_ps)
    : words_(words), origin_ps_(origin_ps)
{
    advance();
}

int TimingSource::bit_at(int64_t index) const
{
    return (words_[size_t(index / 4)] >> (3 - index % 4)) & 1;
}

void TimingSource::advance()
{
    int64_t last = int64_t(words_.size()) * 4;
    for (++index_; index_ < last; ++index_) {
        int bit = bit_at(index_);
        if (bit != level_) {
            pending_ = bit;
            next_ps_ = origin_ps_ + index_ * kTimingBitPs;
            return;
        }
    }
    next_ps_ = kNever;
}

void TimingSource::fire(Pins& pins)
{
    level_ = pending_;
    pins.ttc = uint8_t(level_);
    advance();
}

// ============================================================================
// Front-end link
// ============================================================================

LinkSource::LinkSource(const LinkPlan& plan, const std::vector<dtbx::Frame>& frames)
    : plan_(plan), frames_(frames), last_bit_(int64_t(frames.size()) * kBitsPerLane - 1)
{
    for (int stream = 0; stream < kStreams; ++stream) {
        bit_[stream] = -1;
        level_[stream] = 0;
        pending_[stream] = 0;
        advance(stream);
    }
    refresh();
}

int LinkSource::level_at(int stream, int64_t bit) const
{
    const dtbx::Frame& frame = frames_[size_t(bit / kBitsPerLane)];
    int position = int(bit % kBitsPerLane);
    if (stream == kLanes)
        return frame.state == dtbx::FrameState::kClockStopped ? 0 : (bit % 2 == 0 ? 1 : 0);
    switch (frame.state) {
    case dtbx::FrameState::kSent:
        return (frame.lanes[size_t(stream)] >> (7 - position)) & 1;
    case dtbx::FrameState::kLost:
        // Lane 0 always shows header 00 in garbage, so no lost frame can
        // pass the frame checks by chance while the lanes are still locked.
        if (plan_.loss_mode == LossMode::kStop || (stream == 0 && position < 2))
            return 0;
        return int(mix(plan_.seed ^ (uint64_t(plan_.link) << 60) ^ (uint64_t(stream) << 56) ^ uint64_t(bit)) & 1);
    case dtbx::FrameState::kClockStopped:
        return 0;
    }
    return 0;
}

int64_t LinkSource::time_at(int stream, int64_t bit) const
{
    int64_t offset = stream == kLanes ? plan_.clock_offset_ps : plan_.lane_skew_ps[stream];
    double phase = plan_.phase.at(double(bit) / kBitsPerLane);
    return plan_.origin_ps + bit * kBitPs + offset + int64_t(std::llround(phase));
}

void LinkSource::advance(int stream)
{
    for (int64_t bit = bit_[stream] + 1; bit <= last_bit_; ++bit) {
        int level = level_at(stream, bit);
        if (level != level_[stream]) {
            bit_[stream] = bit;
            pending_[stream] = level;
            time_[stream] = time_at(stream, bit);
            return;
        }
    }
    bit_[stream] = last_bit_ + 1;
    time_[stream] = kNever;
}

void LinkSource::refresh()
{
    next_ps_ = *std::min_element(time_, time_ + kStreams);
}

void LinkSource::fire(Pins& pins)
{
    int64_t now = next_ps_;
    for (int stream = 0; stream < kStreams; ++stream) {
        if (time_[stream] != now)
            continue;
        level_[stream] = pending_[stream];
        if (stream == kLanes) {
            pins.link_clk[plan_.link] = uint8_t(level_[stream]);
        } else {
            uint8_t mask = uint8_t(1u << stream);
            pins.link_data[plan_.link] = uint8_t((pins.link_data[plan_.link] & ~mask) | (level_[stream] ? mask : 0));
        }
        advance(stream);
    }
    refresh();
}

}  // namespace tb
