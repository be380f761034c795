// ============================================================================
// trace.cpp  Text form of engine trace records
// ============================================================================

#include <cstdio>

#include "dtbx/model.h"

namespace dtbx {

namespace {

const char* lane_text(uint8_t status)
{
    switch (status) {
    case kLaneKept:     return "kept";
    case kLaneRange:    return "range";
    case kLaneStraight: return "straight";
    case kLaneWindow:   return "window";
    default:            return "-";
    }
}

}  // namespace

std::string format_trace(const TraceRecord& r)
{
    char text[512];
    switch (r.kind) {
    case TraceRecord::kQueueDrop:
    case TraceRecord::kPop:
    case TraceRecord::kCut: {
        const char* name = r.kind == TraceRecord::kPop ? "pop" : r.kind == TraceRecord::kCut ? "cut" : "qdrop";
        if (r.kind == TraceRecord::kPop)
            std::snprintf(text, sizeof text, "%lld g%d %s hit l%d j%d x%lld f%d slot %d jobs %d",
                          (long long)r.cycle, r.group, name, r.layer, r.j, (long long)r.crossing, r.fine, r.slot,
                          r.jobs);
        else
            std::snprintf(text, sizeof text, "%lld g%d %s hit l%d j%d x%lld f%d jobs %d", (long long)r.cycle,
                          r.group, name, r.layer, r.j, (long long)r.crossing, r.fine, r.jobs);
        break;
    }
    case TraceRecord::kIssue: {
        std::string lanes;
        for (int lane = 0; lane < 4; ++lane) {
            if (r.lane_status[size_t(lane)] == kLaneIdle)
                continue;
            char item[96];
            uint8_t status = r.lane_status[size_t(lane)];
            if (status == kLaneKept || status == kLaneWindow)
                std::snprintf(item, sizeof item, " %s:bin%lld", lane_text(status), (long long)r.lane_bin[size_t(lane)]);
            else if (status == kLaneStraight)
                std::snprintf(item, sizeof item, " %s:t0=%d,r=%d", lane_text(status), r.lane_t0[size_t(lane)],
                              r.lane_residual[size_t(lane)]);
            else
                std::snprintf(item, sizeof item, " %s:t0=%d", lane_text(status), r.lane_t0[size_t(lane)]);
            lanes += item;
        }
        std::snprintf(text, sizeof text, "%lld g%d issue hit l%d j%d x%lld entry %d hits %04x%s",
                      (long long)r.cycle, r.group, r.layer, r.j, (long long)r.crossing, r.entry,
                      unsigned(r.value), lanes.c_str());
        break;
    }
    case TraceRecord::kAccumulate:
        std::snprintf(text, sizeof text, "%lld g%d acc bin %lld k %d rank %u", (long long)r.cycle, r.group,
                      (long long)r.crossing, r.jobs, unsigned(r.value));
        break;
    case TraceRecord::kReadout:
        std::snprintf(text, sizeof text, "%lld g%d read bin %lld rank %d angle %d hits %04x%s",
                      (long long)r.cycle, r.group, (long long)r.crossing, r.jobs, r.entry, unsigned(r.value),
                      r.slot ? " ghost" : "");
        break;
    case TraceRecord::kVote: {
        static const char* reasons[] = {"kept", "own n-1", "own n+1", "neighbour n-1", "neighbour n",
                                        "neighbour n+1"};
        std::snprintf(text, sizeof text, "%lld g%d vote n %lld rank %u prev %d next %d %s", (long long)r.cycle,
                      r.group, (long long)r.crossing, unsigned(r.value), r.entry, r.combo,
                      reasons[r.jobs >= 0 && r.jobs < 6 ? r.jobs : 0]);
        break;
    }
    default:
        std::snprintf(text, sizeof text, "%lld g%d ?", (long long)r.cycle, r.group);
    }
    return text;
}

}  // namespace dtbx
