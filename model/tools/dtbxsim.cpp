// ============================================================================
// dtbxsim.cpp  Model driver: generate, run and efficiency study
// ============================================================================

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "dtbx/model.h"
#include "engine_tables.h"

using namespace dtbx;

namespace {

[[noreturn]] void fail(const std::string& message)
{
    throw std::runtime_error(message);
}

std::string hex(uint64_t value, int digits)
{
    char text[32];
    std::snprintf(text, sizeof text, "%0*llx", digits, (unsigned long long)value);
    return text;
}

std::vector<std::string> split(const std::string& text, char separator)
{
    std::vector<std::string> parts;
    std::stringstream stream(text);
    std::string part;
    while (std::getline(stream, part, separator))
        parts.push_back(part);
    return parts;
}

int64_t integer(const std::string& text)
{
    size_t used = 0;
    long long value = 0;
    try {
        value = std::stoll(text, &used, 0);
    } catch (...) {
        fail("not an integer: " + text);
    }
    if (used != text.size())
        fail("not an integer: " + text);
    return value;
}

double real(const std::string& text)
{
    size_t used = 0;
    double value = 0;
    try {
        value = std::stod(text, &used);
    } catch (...) {
        fail("not a number: " + text);
    }
    if (used != text.size())
        fail("not a number: " + text);
    return value;
}

// ----------------------------------------------------------------------------
// Options
// ----------------------------------------------------------------------------

struct Options {
    GeneratorConfig generator;
    DesignConfig design;
    std::vector<std::string> positional;
    std::vector<std::vector<Operation>> requests;
    int spy_source = -1;
    uint32_t spy_start = 0;
    int64_t spy_armed = -1;
    int sequence = 0;
    int preamble = 7;
    MacAddress source {{0x02, 0x00, 0x00, 0x00, 0x00, 0x01}};
    MacAddress destination = kBoardAddress;
    std::string report;
    std::string misses;
    int miss_limit = 1000;
};

uint32_t hex_field(const std::string& text)
{
    size_t used = 0;
    unsigned long value = 0;
    try {
        value = std::stoul(text, &used, 16);
    } catch (...) {
        fail("not a hexadecimal field: " + text);
    }
    if (used != text.size() || value > 0xffffffffUL)
        fail("not a hexadecimal field: " + text);
    return uint32_t(value);
}

// r:ADDR or w:ADDR:DATA, hexadecimal without prefix
Operation operation_of(const std::string& text)
{
    std::vector<std::string> parts = split(text, ':');
    Operation operation;
    if (parts.size() == 2 && parts[0] == "r") {
        operation.address = uint16_t(hex_field(parts[1]));
    } else if (parts.size() == 3 && parts[0] == "w") {
        operation.write = true;
        operation.address = uint16_t(hex_field(parts[1]));
        operation.data = hex_field(parts[2]);
    } else {
        fail("operation is r:ADDR or w:ADDR:DATA: " + text);
    }
    if (hex_field(parts[1]) > 0xffff)
        fail("address beyond 16 bits: " + text);
    return operation;
}

MacAddress address_of(const std::string& text)
{
    std::vector<std::string> parts = split(text, ':');
    if (parts.size() != 6)
        fail("MAC address is six hexadecimal bytes separated by colons: " + text);
    MacAddress address {};
    for (size_t k = 0; k < 6; ++k) {
        uint32_t byte = hex_field(parts[k]);
        if (byte > 255 || parts[k].size() != 2)
            fail("bad MAC address byte: " + text);
        address[k] = uint8_t(byte);
    }
    return address;
}

Options parse(int argc, char** argv, int first)
{
    Options options;
    GeneratorConfig& g = options.generator;
    DesignConfig& d = options.design;
    for (int i = first; i < argc; ++i) {
        std::string key = argv[i];
        if (key.rfind("--", 0) != 0) {
            options.positional.push_back(key);
            continue;
        }
        if (key == "--trace") {
            d.trace = true;
            continue;
        }
        if (key == "--broadcast") {
            options.destination = kBroadcast;
            continue;
        }
        if (i + 1 >= argc)
            fail("option " + key + " needs a value");
        std::string value = argv[++i];
        std::vector<std::string> parts = split(value, ':');
        if (key == "--seed") g.seed = uint64_t(integer(value));
        else if (key == "--crossings") g.crossings = integer(value);
        else if (key == "--first-orbit") g.first_orbit = integer(value);
        else if (key == "--tracks") g.tracks_per_crossing = real(value);
        else if (key == "--max-angle") g.max_angle_deg = real(value);
        else if (key == "--x0-range" && parts.size() == 2) {
            g.x0_min = real(parts[0]);
            g.x0_max = real(parts[1]);
        }
        else if (key == "--inefficiency") g.layer_inefficiency = real(value);
        else if (key == "--noise") g.noise_rate_hz = real(value);
        else if (key == "--resolution") g.resolution_ns = real(value);
        else if (key == "--kappa") g.kappa = real(value);
        else if (key == "--phase") g.crossing_phase = int(integer(value));
        else if (key == "--allowance") g.fe_allowance = int(integer(value));
        else if (key == "--accept-rate") g.accept_rate = real(value);
        else if (key == "--accept-after") g.accept_after = integer(value);
        else if (key == "--accept") g.accepts.push_back(integer(value));
        else if (key == "--resync") g.resyncs.push_back(integer(value));
        else if (key == "--parity-error") g.parity_errors.push_back(integer(value));
        else if (key == "--dead" && parts.size() == 2)
            g.dead_wires.push_back(int(integer(parts[0]) * kCells + integer(parts[1])));
        else if (key == "--track" && (parts.size() == 3 || parts.size() == 4)) {
            TrackSpec spec;
            spec.crossing = integer(parts[0]);
            spec.angle_deg = real(parts[1]);
            spec.x0 = real(parts[2]);
            spec.exact = parts.size() == 4 && parts[3] == "exact";
            g.tracks.push_back(spec);
        } else if (key == "--loss" && (parts.size() == 3 || parts.size() == 4)) {
            LinkFault fault;
            fault.link = int(integer(parts[0]));
            fault.first_frame = integer(parts[1]);
            fault.end_frame = integer(parts[2]);
            fault.clock_stop = parts.size() == 4 && parts[3] == "stop";
            g.link_faults.push_back(fault);
        } else if (key == "--corrupt" && parts.size() == 3) {
            FrameCorruption corruption;
            corruption.link = int(integer(parts[0]));
            corruption.frame = integer(parts[1]);
            if (parts[2] == "crc") corruption.fault = FrameFault::kCrc;
            else if (parts[2] == "header") corruption.fault = FrameFault::kInvalidHeader;
            else if (parts[2] == "lanes") corruption.fault = FrameFault::kLaneMismatch;
            else if (parts[2] == "orbit") corruption.fault = FrameFault::kOrbitFlag;
            else fail("unknown corruption " + parts[2]);
            g.corruptions.push_back(corruption);
        }
        else if (key == "--wire-enable" && parts.size() == 2)
            d.wire_enable[size_t(integer(parts[0]))] = uint64_t(std::stoull(parts[1], nullptr, 16));
        else if (key == "--latency") d.accept_latency = int(integer(value));
        else if (key == "--window") d.window = int(integer(value));
        else if (key == "--gate") d.rate_gate_orbits = int(integer(value));
        else if (key == "--sync") d.sync_crossing = integer(value);
        else if (key == "--memory-error" && parts.size() == 3) {
            MemoryError error;
            error.link = int(integer(parts[0]));
            error.frame = integer(parts[1]);
            error.flips = uint64_t(std::stoull(parts[2], nullptr, 16));
            d.memory_errors.push_back(error);
        }
        else if (key == "--write" && parts.size() == 3)
            d.writes.push_back({integer(parts[0]), uint16_t(hex_field(parts[1])), hex_field(parts[2])});
        else if (key == "--drain") {
            std::vector<std::string> mode = split(value, ':');
            if (mode[0] == "immediate" && mode.size() == 1) d.drain = DrainMode::kImmediate;
            else if (mode[0] == "line" && mode.size() == 1) d.drain = DrainMode::kLineRate;
            else if (mode[0] == "schedule" && mode.size() <= 2) {
                d.drain = DrainMode::kSchedule;
                if (mode.size() == 2)
                    for (const std::string& cycle : split(mode[1], ','))
                        d.drain_cycles.push_back(integer(cycle));
            }
            else fail("drain is immediate, line or schedule[:CYCLE,...]: " + value);
        }
        else if (key == "--eth-reset" && parts.size() == 2)
            d.eth_resets.push_back({integer(parts[0]), integer(parts[1])});
        else if (key == "--builder-cycles") d.builder_cycles = int(integer(value));
        else if (key == "--spy" && parts.size() == 3) {
            options.spy_source = int(integer(parts[0]));
            options.spy_start = hex_field(parts[1]);
            options.spy_armed = integer(parts[2]);
        }
        else if (key == "--request") {
            std::vector<Operation> operations;
            for (const std::string& text : split(value, ','))
                operations.push_back(operation_of(text));
            options.requests.push_back(operations);
        }
        else if (key == "--sequence") options.sequence = int(integer(value));
        else if (key == "--preamble") options.preamble = int(integer(value));
        else if (key == "--source") options.source = address_of(value);
        else if (key == "--report") options.report = value;
        else if (key == "--misses") options.misses = value;
        else if (key == "--miss-limit") options.miss_limit = int(integer(value));
        else fail("unknown option or bad value: " + key + " " + value);
    }
    return options;
}

std::ofstream open_out(const std::string& path)
{
    std::ofstream out(path);
    if (!out)
        fail("cannot write " + path);
    return out;
}

// ----------------------------------------------------------------------------
// Files
// ----------------------------------------------------------------------------

char state_code(FrameState state)
{
    return state == FrameState::kSent ? 'S' : state == FrameState::kLost ? 'L' : 'C';
}

void write_scenario(const std::string& path, const Scenario& s)
{
    const GeneratorConfig& g = s.config;
    std::ofstream out = open_out(path);
    out << "# dtbxsim scenario 1\n";
    out << "config seed " << g.seed << "\n";
    out << "config crossings " << g.crossings << "\n";
    out << "config first_orbit " << g.first_orbit << "\n";
    out << "config tracks_per_crossing " << g.tracks_per_crossing << "\n";
    out << "config max_angle_deg " << g.max_angle_deg << "\n";
    out << "config noise_rate_hz " << g.noise_rate_hz << "\n";
    out << "config layer_inefficiency " << g.layer_inefficiency << "\n";
    out << "config fe_allowance " << g.fe_allowance << "\n";
    for (int wire : g.dead_wires)
        out << "dead " << wire / kCells << " " << wire % kCells << "\n";
    for (const LinkFault& fault : g.link_faults)
        out << "loss " << fault.link << " " << fault.first_frame << " " << fault.end_frame << " "
            << (fault.clock_stop ? "stop" : "data") << "\n";
    char line[256];
    for (size_t i = 0; i < s.tracks.size(); ++i) {
        const Track& t = s.tracks[i];
        std::snprintf(line, sizeof line, "track %zu %lld %.4f %.4f", i, (long long)t.crossing, t.angle_deg, t.x0);
        out << line;
        for (int l = 0; l < 4; ++l)
            out << " " << t.cell[size_t(l)] << (t.laterality[size_t(l)] ? 'R' : 'L') << ":" << t.drift[size_t(l)]
                << (t.recorded[size_t(l)] ? "" : "x");
        out << "\n";
    }
    for (int board = 0; board < kLinks; ++board)
        for (const Hit& h : s.hits[size_t(board)])
            out << "hit " << board << " " << h.layer << " " << h.cell << " " << h.time << " " << h.track << "\n";
    for (int64_t a : s.accepts)
        out << "accept " << a << "\n";
    for (int64_t r : s.resyncs)
        out << "resync " << r << "\n";
}

void write_frames(const std::string& path, const std::vector<Frame>& frames)
{
    std::ofstream out = open_out(path);
    out << "# dtbxsim frames 1: index state valid orbit hit lanes\n";
    for (size_t i = 0; i < frames.size(); ++i) {
        const Frame& f = frames[i];
        uint32_t lanes = (uint32_t(f.lanes[0]) << 24) | (uint32_t(f.lanes[1]) << 16) |
                         (uint32_t(f.lanes[2]) << 8) | f.lanes[3];
        out << i << " " << state_code(f.state) << " " << int(f.valid) << " " << int(f.orbit) << " "
            << hex(f.hit, 6) << " " << hex(lanes, 8) << "\n";
    }
}

void write_timing(const std::string& path, const std::vector<uint8_t>& words)
{
    std::ofstream out = open_out(path);
    out << "# dtbxsim timing 1: index word\n";
    for (size_t i = 0; i < words.size(); ++i)
        out << i << " " << hex(words[i], 1) << "\n";
}

// Reads "index ..." lines in order; anything unparsed is an error
std::vector<std::vector<std::string>> read_table(const std::string& path, const std::string& title,
                                                 size_t fields)
{
    std::ifstream in(path);
    if (!in)
        fail("cannot read " + path);
    std::string line;
    if (!std::getline(in, line) || line.rfind("# dtbxsim " + title + " 1", 0) != 0)
        fail(path + ": missing title line '# dtbxsim " + title + " 1'");
    std::vector<std::vector<std::string>> rows;
    int64_t expected = 0;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#')
            continue;
        std::vector<std::string> parts;
        std::stringstream stream(line);
        std::string part;
        while (stream >> part)
            parts.push_back(part);
        if (parts.size() != fields || integer(parts[0]) != expected)
            fail(path + ": bad line " + std::to_string(rows.size() + 2) + ": " + line);
        rows.push_back(parts);
        ++expected;
    }
    return rows;
}

std::vector<Frame> read_frames(const std::string& path)
{
    std::vector<Frame> frames;
    for (const auto& row : read_table(path, "frames", 6)) {
        Frame f;
        if (row[1] == "S") f.state = FrameState::kSent;
        else if (row[1] == "L") f.state = FrameState::kLost;
        else if (row[1] == "C") f.state = FrameState::kClockStopped;
        else fail(path + ": bad state " + row[1]);
        f.valid = row[2] == "1";
        f.orbit = row[3] == "1";
        f.hit = uint32_t(std::stoul(row[4], nullptr, 16));
        if (row[5].size() != 8)
            fail(path + ": lanes need 8 hex digits: " + row[5]);
        uint32_t lanes = uint32_t(std::stoul(row[5], nullptr, 16));
        for (int lane = 0; lane < 4; ++lane)
            f.lanes[size_t(lane)] = uint8_t(lanes >> (24 - 8 * lane));
        frames.push_back(f);
    }
    return frames;
}

std::vector<uint8_t> read_timing(const std::string& path)
{
    std::vector<uint8_t> words;
    for (const auto& row : read_table(path, "timing", 2)) {
        int64_t word = std::stoll(row[1], nullptr, 16);
        if (word < 0 || word > 15 || row[1].size() != 1)
            fail(path + ": bad timing word " + row[1]);
        words.push_back(uint8_t(word));
    }
    return words;
}

void write_output(const std::string& dir, const Output& o)
{
    {
        std::ofstream out = open_out(dir + "/output.txt");
        out << "# dtbxsim output 1: index valid orbit word lanes\n";
        for (size_t i = 0; i < o.frames.size(); ++i) {
            const OutputFrame& f = o.frames[i];
            uint32_t lanes = (uint32_t(f.lanes[0]) << 24) | (uint32_t(f.lanes[1]) << 16) |
                             (uint32_t(f.lanes[2]) << 8) | f.lanes[3];
            out << i << " " << int(f.valid) << " " << int(f.orbit) << " " << hex(f.word, 6) << " "
                << hex(lanes, 8) << "\n";
        }
    }
    {
        std::ofstream out = open_out(dir + "/primitives.txt");
        out << "# dtbxsim primitives 1: crossing word quality group angle count link sync\n";
        for (const Primitive& p : o.primitives)
            if (p.quality)
                out << p.crossing << " " << hex(p.word, 6) << " " << p.quality << " " << p.group << " " << p.angle
                    << " " << p.count << " " << int(p.link_flag) << " " << int(p.sync_flag) << "\n";
    }
    {
        std::ofstream out = open_out(dir + "/events.txt");
        out << "# dtbxsim events 1: accept crossing words...\n";
        for (const Event& e : o.events) {
            out << e.accept << " " << e.crossing;
            for (uint32_t w : e.words)
                out << " " << hex(w, 8);
            out << "\n";
        }
    }
    {
        std::ofstream out = open_out(dir + "/counters.txt");
        out << "# dtbxsim counters 1\n";
        out << "sync " << o.sync_crossing << "\n";
        for (int g = 0; g < kGroups; ++g) {
            const EngineCounters& c = o.engines[size_t(g)];
            out << "engine " << g << " overflow " << c.overflow << " cut " << c.cut << " displaced " << c.displaced
                << " out_of_window " << c.out_of_window << " ghost " << c.ghost << " queue_full " << c.queue_full
                << " late " << c.late << "\n";
        }
        for (int k = 0; k < kLinks; ++k) {
            const LinkCounters& c = o.links[size_t(k)];
            out << "link " << k << " frames_ok " << c.frames_ok << " missing " << c.missing << " bad " << c.bad
                << " hits " << c.hits << " late " << c.late << " stale " << c.stale << " masked " << c.masked
                << " relocks " << c.relocks << "\n";
        }
        out << "vote primitives " << o.vote.primitives << " duplicates " << o.vote.duplicates << "\n";
        out << "timing parity_errors " << o.timing.parity_errors << " misplaced_orbits "
            << o.timing.misplaced_orbits << " accepts " << o.timing.accepts << " resyncs " << o.timing.resyncs
            << "\n";
        out << "readout events_built " << o.readout.events_built << " ecc_corrected " << o.readout.ecc_corrected
            << " ecc_uncorrected " << o.readout.ecc_uncorrected << " overflows " << o.readout.overflows << "\n";
    }
    {
        std::ofstream out = open_out(dir + "/readout.txt");
        out << "# dtbxsim readout 1: number accept crossing taken written left sequence short\n";
        for (const Event& e : o.events)
            out << e.number << " " << e.accept << " " << e.crossing << " " << e.taken << " " << e.written << " "
                << e.left << " " << e.sequence << " " << int(e.truncated) << "\n";
        for (int64_t accept : o.dropped_accepts)
            out << "# dropped " << accept << "\n";
    }
    {
        std::ofstream out = open_out(dir + "/rates.txt");
        out << "# dtbxsim rates 1: link end_frame count[0..63]\n";
        for (const RateGate& r : o.rates) {
            out << r.link << " " << r.end_frame;
            for (uint32_t c : r.counts)
                out << " " << c;
            out << "\n";
        }
    }
    if (!o.trace.empty()) {
        std::ofstream out = open_out(dir + "/trace.txt");
        for (const TraceRecord& r : o.trace)
            out << format_trace(r) << "\n";
    }
}

// ----------------------------------------------------------------------------
// Efficiency study
// ----------------------------------------------------------------------------

struct Study {
    const Scenario& scenario;
    const std::array<FrontEnd, kLinks>& fronts;
    const Output& output;
    std::map<int64_t, const Primitive*> primitive_at;
    std::map<int64_t, std::vector<int>> tracks_at;

    // Trace indexes
    std::multimap<std::tuple<int, int, int, int64_t, int>, const TraceRecord*> hit_records;  // g, layer, j, x, fine
    std::multimap<std::pair<int, int64_t>, const TraceRecord*> bin_records;                    // g, bin
    std::multimap<int64_t, const TraceRecord*> vote_records;                                   // n

    Study(const Scenario& s, const std::array<FrontEnd, kLinks>& f, const Output& o)
        : scenario(s), fronts(f), output(o)
    {
        for (const Primitive& p : o.primitives)
            if (p.quality)
                primitive_at[p.crossing] = &p;
        for (size_t i = 0; i < s.tracks.size(); ++i)
            tracks_at[s.tracks[i].crossing].push_back(int(i));
        for (const TraceRecord& r : o.trace) {
            switch (r.kind) {
            case TraceRecord::kQueueDrop:
            case TraceRecord::kPop:
            case TraceRecord::kCut:
            case TraceRecord::kIssue:
                hit_records.insert({{r.group, r.layer, r.j, r.crossing, r.fine}, &r});
                break;
            case TraceRecord::kReadout:
            case TraceRecord::kAccumulate:
                bin_records.insert({{r.group, r.crossing}, &r});
                break;
            case TraceRecord::kVote:
                vote_records.insert({r.crossing, &r});
                break;
            }
        }
    }

    bool in_window(const Track& t) const
    {
        int64_t first = output.sync_crossing + 36 + 20;
        return output.sync_crossing >= 0 && t.crossing >= first &&
               t.crossing + kOutputDelay + 20 < scenario.config.crossings;
    }

    static bool group_holds(int g, const Track& t)
    {
        for (int l = 0; l < 4; ++l) {
            if (!t.recorded[size_t(l)])
                continue;
            int j = t.cell[size_t(l)] - (2 * g - 1);
            if (j < 0 || j > 3)
                return false;
        }
        return true;
    }

    // Hit times of the track's recorded hits
    std::vector<const Hit*> track_hits(int index) const
    {
        std::vector<const Hit*> hits;
        for (int board = 0; board < kLinks; ++board)
            for (const Hit& h : scenario.hits[size_t(board)])
                if (h.track == index)
                    hits.push_back(&h);
        return hits;
    }

    int64_t sent_frame(const Hit* hit) const
    {
        int board = hit->cell / 16;
        const std::vector<Hit>& hits = scenario.hits[size_t(board)];
        size_t position = size_t(hit - hits.data());
        return fronts[size_t(board)].frame_of_hit[position];
    }

    // Trace-backed cause of a miss, with the lines that show it
    struct Verdict {
        int stage = -1;
        std::string text;
        std::vector<std::string> lines;
    };

    Verdict judge(int g, int index, const std::vector<const Hit*>& hits) const
    {
        const Track& t = scenario.tracks[size_t(index)];
        const EngineTables& tables = engine_tables();
        Verdict v;
        std::string prefix = "g" + std::to_string(g) + ": ";

        // Queue and pop
        uint16_t mask = 0;
        bool popped_all = true;
        std::vector<const TraceRecord*> records;
        for (const Hit* h : hits) {
            int j = h->cell - (2 * g - 1);
            auto range = hit_records.equal_range({g, h->layer, j, h->time / 8, int(h->time % 8)});
            bool popped = false;
            for (auto it = range.first; it != range.second; ++it) {
                const TraceRecord& r = *it->second;
                records.push_back(&r);
                if (r.kind == TraceRecord::kQueueDrop) {
                    v.stage = 0;
                    v.text = prefix + "hit queue full, layer " + std::to_string(h->layer) + " hit discarded";
                    v.lines.push_back(format_trace(r));
                    return v;
                }
                if (r.kind == TraceRecord::kPop) {
                    popped = true;
                    mask = uint16_t(mask | ((8 | (j << 1) | r.slot) << (4 * h->layer)));
                }
            }
            popped_all = popped_all && popped;
        }
        if (!popped_all) {
            v.stage = 1;
            v.text = prefix + "a hit never left the hit queue";
            return v;
        }

        // The four-layer job made of the track's hits
        const TraceRecord* job = nullptr;
        const TraceRecord* cut = nullptr;
        for (const TraceRecord* r : records) {
            if (r->kind == TraceRecord::kCut)
                cut = r;
            if (r->kind == TraceRecord::kIssue && r->value == mask && r->entry < tables.four_entries)
                job = r;
        }
        if (!job) {
            v.stage = cut ? 2 : 3;
            if (cut) {
                v.lines.push_back(format_trace(*cut));
                v.text = prefix + "four-layer job cut at the deadline (" + std::to_string(cut->jobs) +
                         " jobs left for the layer " + std::to_string(cut->layer) + " hit)";
            } else {
                v.text = prefix + "no four-layer job formed from the track's hits";
            }
            return v;
        }
        v.lines.push_back(format_trace(*job));

        // Lane of the true lateralities
        int lane = -1;
        for (int k = 0; k < 4; ++k) {
            const Item& item = tables.item[size_t(job->entry)][size_t(k)];
            if (!item.valid)
                continue;
            bool match = true;
            for (int l = 0; l < 4; ++l)
                match = match && (((item.sides >> l) & 1) == t.laterality[size_t(l)]);
            if (match)
                lane = k;
        }
        if (lane < 0) {
            v.stage = 4;
            v.text = prefix + "true lateralities not in the shape entry " + std::to_string(job->entry);
            return v;
        }
        uint8_t status = job->lane_status[size_t(lane)];
        int64_t hit_crossing = job->crossing;
        int32_t t0 = job->lane_t0[size_t(lane)];
        int32_t t0_true = int32_t(8 * (t.crossing - hit_crossing) + scenario.config.crossing_phase);
        char text[200];
        if (status == kLaneRange) {
            std::string drifts;
            for (const Hit* h : hits) {
                int64_t drift = (h->time - 8 * hit_crossing) - t0;
                drifts += " T" + std::to_string(h->layer) + "=" + std::to_string(drift);
            }
            std::snprintf(text, sizeof text, "true-laterality lane %d failed the range check, t0 %d (true %d),%s",
                          lane, t0, t0_true, drifts.c_str());
            v.stage = 4;
            v.text = prefix + text;
            return v;
        }
        if (status == kLaneStraight) {
            std::snprintf(text, sizeof text,
                          "true-laterality lane %d failed the straightness check, residual %d > 20, t0 %d (true %d)",
                          lane, job->lane_residual[size_t(lane)], t0, t0_true);
            v.stage = 4;
            v.text = prefix + text;
            return v;
        }
        if (status == kLaneWindow) {
            v.stage = 4;
            v.text = prefix + "true-laterality lane outside the bin window";
            return v;
        }
        int64_t bin = job->lane_bin[size_t(lane)];
        if (bin != t.crossing) {
            std::snprintf(text, sizeof text, "true-laterality lane %d kept in bin n%+lld, t0 %d (true %d)", lane,
                          (long long)(bin - t.crossing), t0, t0_true);
            v.stage = 5;
            v.text = prefix + text;
            return v;
        }

        // Bin n and the vote
        v.stage = 6;
        const TraceRecord* earlier = nullptr;
        auto reads = bin_records.equal_range({g, t.crossing - 1});
        for (auto it = reads.first; it != reads.second; ++it)
            if (it->second->kind == TraceRecord::kReadout)
                earlier = it->second;
        reads = bin_records.equal_range({g, t.crossing});
        for (auto it = reads.first; it != reads.second; ++it)
            if (it->second->kind == TraceRecord::kReadout)
                v.lines.push_back(format_trace(*it->second));
        auto votes = vote_records.equal_range(t.crossing);
        for (auto it = votes.first; it != votes.second; ++it) {
            const TraceRecord& r = *it->second;
            if (r.group < g - 1 || r.group > g + 1)
                continue;
            v.lines.push_back(format_trace(r));
            if (r.group != g)
                continue;
            switch (r.jobs) {
            case 1:
                if (earlier)
                    v.lines.push_back(format_trace(*earlier));
                if (earlier && earlier->value == mask)
                    v.text = prefix + "vote: bin n-1 of the same group holds another laterality of the same "
                                      "four hits at equal or higher rank (a tie keeps the earlier bin)";
                else
                    v.text = prefix + "vote: bin n-1 of the same group holds another candidate at equal or "
                                      "higher rank";
                break;
            case 2:
                v.text = prefix + "vote: bin n+1 of the same group ranked higher";
                break;
            case 3:
            case 4:
            case 5:
                v.text = prefix + "vote: a neighbour candidate sharing a hit ranked higher or won the tie";
                break;
            default:
                v.text = prefix + "kept by the vote but not the winner";
            }
        }
        if (v.text.empty())
            v.text = prefix + "right bin filled, no vote record";
        return v;
    }

    std::string explain(int index, std::vector<std::string>& lines) const
    {
        const Track& t = scenario.tracks[size_t(index)];
        std::vector<const Hit*> hits = track_hits(index);
        for (const Hit* h : hits)
            if (sent_frame(h) < 0)
                return "front end discarded the layer " + std::to_string(h->layer) +
                       " hit (older than the allowance when its turn came)";

        Verdict best;
        for (int g = 0; g < kGroups; ++g) {
            if (!group_holds(g, t))
                continue;
            Verdict v = judge(g, index, hits);
            if (v.stage > best.stage)
                best = v;
        }
        if (best.stage < 0)
            return "no group holds all hits";
        lines = best.lines;
        return best.text;
    }
};

struct Tally {
    int64_t total = 0;
    int64_t found = 0;
    int64_t group_ok = 0;
};

void efficiency(const Options& options)
{
    GeneratorConfig config = options.generator;
    DesignConfig design = options.design;
    design.trace = true;

    Scenario scenario = generate(config);
    std::array<FrontEnd, kLinks> fronts;
    std::array<std::vector<Frame>, kLinks> frames;
    for (int link = 0; link < kLinks; ++link) {
        fronts[size_t(link)] = frontend(scenario, link);
        frames[size_t(link)] = fronts[size_t(link)].frames;
    }
    std::vector<uint8_t> timing = timing_stream(scenario);
    Output output = run_design(frames, timing, design);
    if (output.sync_crossing < 0)
        fail("the design never synchronized");
    Study study(scenario, fronts, output);

    Tally four;
    Tally three;
    Tally four_wide;
    std::vector<int> missed;
    for (size_t i = 0; i < scenario.tracks.size(); ++i) {
        const Track& t = scenario.tracks[i];
        if (!study.in_window(t))
            continue;
        int layers = t.layers();
        bool found = study.primitive_at.count(t.crossing) != 0;
        bool group_ok = found && Study::group_holds(study.primitive_at.at(t.crossing)->group, t);
        Tally* tally = nullptr;
        if (layers == 4 && std::fabs(t.angle_deg) <= 30.0)
            tally = &four;
        else if (layers == 3 && std::fabs(t.angle_deg) <= 30.0)
            tally = &three;
        else if (layers == 4)
            tally = &four_wide;
        if (!tally)
            continue;
        ++tally->total;
        tally->found += found ? 1 : 0;
        tally->group_ok += group_ok ? 1 : 0;
        if (tally == &four && !found)
            missed.push_back(int(i));
    }

    // Primitives against truth
    int64_t correct = 0, duplicate = 0, mistimed = 0, noise = 0, considered = 0;
    std::map<std::pair<int, int>, int64_t> duplicate_offsets;
    std::map<std::pair<int, int>, int64_t> duplicate_kinds;
    int64_t first = output.sync_crossing + 56;
    int64_t last = config.crossings - kOutputDelay - 20;
    auto real_track_at = [&](int64_t n) {
        auto it = study.tracks_at.find(n);
        if (it == study.tracks_at.end())
            return false;
        for (int index : it->second)
            if (scenario.tracks[size_t(index)].layers() >= 3)
                return true;
        return false;
    };
    for (const auto& [n, p] : study.primitive_at) {
        if (n < first || n >= last)
            continue;
        ++considered;
        if (real_track_at(n)) {
            ++correct;
            continue;
        }
        // A nearby track that the winning group sees with at least two hits
        auto seen = [&](int64_t m) {
            auto it = study.tracks_at.find(m);
            if (it == study.tracks_at.end())
                return 0;
            int layers = 0;
            for (int index : it->second) {
                const Track& t = scenario.tracks[size_t(index)];
                int inside = 0;
                for (int l = 0; l < 4; ++l)
                    if (t.recorded[size_t(l)] && t.cell[size_t(l)] >= 2 * p->group - 1 &&
                        t.cell[size_t(l)] <= 2 * p->group + 2)
                        ++inside;
                if (inside >= 2 && t.layers() >= 3)
                    layers = std::max(layers, t.layers());
            }
            return layers;
        };
        bool near = false;
        bool near_found = false;
        for (int64_t m = n - 17; m <= n + 17; ++m)
            if (m != n && seen(m)) {
                near = true;
                near_found = near_found || study.primitive_at.count(m);
            }
        if (near && near_found) {
            ++duplicate;
            int64_t best = 0;
            for (int64_t m = n - 17; m <= n + 17; ++m)
                if (m != n && seen(m) && study.primitive_at.count(m) &&
                    (best == 0 || std::llabs(m - n) < std::llabs(best)))
                    best = n - m;
            int layers = seen(n - best);
            ++duplicate_offsets[{p->quality, int(best)}];
            ++duplicate_kinds[{p->quality, layers}];
        }
        else if (near)
            ++mistimed;
        else
            ++noise;
    }

    EngineCounters totals;
    for (const EngineCounters& c : output.engines) {
        totals.overflow += c.overflow;
        totals.cut += c.cut;
        totals.displaced += c.displaced;
        totals.out_of_window += c.out_of_window;
        totals.ghost += c.ghost;
        totals.queue_full += c.queue_full;
        totals.late += c.late;
    }
    int64_t fe_discarded = 0, fe_sent = 0;
    for (const FrontEnd& f : fronts) {
        fe_discarded += f.discarded;
        fe_sent += f.sent;
    }
    int64_t late = 0;
    for (const LinkCounters& c : output.links)
        late += c.late;

    std::ostringstream report;
    report << "# dtbxsim eff report 1\n";
    auto ratio = [](int64_t a, int64_t b) {
        char text[64];
        double p = b ? double(a) / double(b) : 0.0;
        double e = b ? std::sqrt(p * (1 - p) / double(b)) : 0.0;
        std::snprintf(text, sizeof text, "%.2f %% +- %.2f", 100.0 * p, 100.0 * e);
        return std::string(text);
    };
    int64_t span = last - first;
    report << "seed                " << config.seed << "\n";
    report << "crossings           " << config.crossings << " (scored " << span << ")\n";
    report << "tracks per crossing " << config.tracks_per_crossing << "\n";
    report << "noise per wire      " << config.noise_rate_hz << " Hz\n";
    report << "layer inefficiency  " << config.layer_inefficiency << "\n";
    report << "sync crossing       " << output.sync_crossing << "\n";
    report << "four-layer <=30 deg " << four.found << " / " << four.total << "  " << ratio(four.found, four.total)
           << "  group holds track " << ratio(four.group_ok, four.total) << "\n";
    report << "three-layer <=30    " << three.found << " / " << three.total << "  "
           << ratio(three.found, three.total) << "\n";
    report << "four-layer 30..45   " << four_wide.found << " / " << four_wide.total << "  "
           << ratio(four_wide.found, four_wide.total) << "\n";
    report << "primitives scored   " << considered << "  correct " << correct << "  duplicate " << duplicate
           << "  mistimed " << mistimed << "  noise " << noise << "\n";
    char rates[200];
    std::snprintf(rates, sizeof rates, "wrong per 1000 crossings: duplicate %.3f  mistimed %.3f  noise %.3f\n",
                  1000.0 * double(duplicate) / double(span), 1000.0 * double(mistimed) / double(span),
                  1000.0 * double(noise) / double(span));
    report << rates;
    std::snprintf(rates, sizeof rates, "wrong per found track: duplicate %.4f  mistimed %.4f  noise %.4f\n",
                  double(duplicate) / double(std::max<int64_t>(correct, 1)),
                  double(mistimed) / double(std::max<int64_t>(correct, 1)),
                  double(noise) / double(std::max<int64_t>(correct, 1)));
    report << rates;
    double load = double(fe_sent) / double(3 * config.crossings);
    std::snprintf(rates, sizeof rates, "link load           %.4f hits per crossing per board\n", load);
    report << rates;
    report << "duplicates by quality and offset from the nearest found track:";
    for (const auto& [key, number] : duplicate_offsets)
        report << " q" << key.first << "/" << (key.second > 0 ? "+" : "") << key.second << ":" << number;
    report << "\n";
    report << "duplicates by quality and layers of that track:";
    for (const auto& [key, number] : duplicate_kinds)
        report << " q" << key.first << "/" << key.second << "-layer:" << number;
    report << "\n";
    report << "front end           sent " << fe_sent << "  discarded " << fe_discarded << "\n";
    report << "receiver late       " << late << "\n";
    report << "engines             overflow " << totals.overflow << "  cut " << totals.cut << "  displaced "
           << totals.displaced << "  out_of_window " << totals.out_of_window << "  ghost " << totals.ghost
           << "  queue_full " << totals.queue_full << "  late " << totals.late << "\n";
    report << "vote                primitives " << output.vote.primitives << "  duplicates dropped "
           << output.vote.duplicates << "\n";
    report << "misses              " << missed.size() << "\n";

    std::map<std::string, int> causes;
    std::ostringstream miss_text;
    miss_text << "# dtbxsim eff misses 1\n";
    int listed = 0;
    for (int index : missed) {
        const Track& t = scenario.tracks[size_t(index)];
        std::vector<std::string> lines;
        std::string cause = study.explain(index, lines);
        std::string key = cause;
        size_t colon = key.find(": ");
        if (key[0] == 'g' && colon != std::string::npos)
            key = key.substr(colon + 2);
        key = key.substr(0, key.find_first_of(",("));
        for (char& c : key)
            if (c >= '0' && c <= '9')
                c = '#';
        ++causes[key];
        if (listed++ >= options.miss_limit)
            continue;
        char head[200];
        std::snprintf(head, sizeof head, "track %d crossing %lld angle %.2f x0 %.3f cells", index,
                      (long long)t.crossing, t.angle_deg, t.x0);
        miss_text << head;
        for (int l = 0; l < 4; ++l)
            miss_text << " " << t.cell[size_t(l)] << (t.laterality[size_t(l)] ? 'R' : 'L') << ":"
                      << t.drift[size_t(l)];
        auto nearby = study.primitive_at.lower_bound(t.crossing - 2);
        miss_text << " | nearby primitives:";
        for (; nearby != study.primitive_at.end() && nearby->first <= t.crossing + 2; ++nearby)
            miss_text << " " << nearby->first << "/g" << nearby->second->group << "/q" << nearby->second->quality;
        miss_text << "\n  cause: " << cause << "\n";
        for (const std::string& line : lines)
            miss_text << "    " << line << "\n";
    }
    report << "miss causes:\n";
    for (const auto& [key, count] : causes)
        report << "  " << count << "  " << key << "\n";

    std::cout << report.str();
    if (!options.report.empty())
        open_out(options.report) << report.str();
    if (!options.misses.empty())
        open_out(options.misses) << miss_text.str();
}

// ----------------------------------------------------------------------------
// Readout link: spy capture, register requests, frames
// ----------------------------------------------------------------------------

void write_spy(const std::string& path, const SpyCapture& capture)
{
    std::ofstream out = open_out(path);
    out << "# dtbxsim spy 1: index word known\n";
    out << "# source " << capture.source << " start " << hex(capture.start, 8) << " armed " << capture.armed
        << " first " << capture.first << " captured " << capture.captured << "\n";
    for (int i = 0; i < capture.captured; ++i)
        out << i << " " << hex(capture.words[size_t(i)], 8) << " " << int(capture.known[size_t(i)]) << "\n";
}

void write_replies(const std::string& path, const Options& options, const Output& output,
                   const SpyCapture* capture)
{
    RegisterFile registers(output, options.design);
    if (capture)
        registers.spy = *capture;
    std::ofstream out = open_out(path);
    out << "# dtbxsim replies 1: request operation write status address data\n";
    int request = 0;
    for (const std::vector<Operation>& operations : options.requests) {
        int index = 0;
        for (const Operation& done : registers.execute(operations))
            out << request << " " << index++ << " " << int(done.write) << " " << int(done.status) << " "
                << hex(done.address, 4) << " " << hex(done.data, 8) << "\n";
        ++request;
    }
}

std::string bytes_text(const std::vector<uint8_t>& bytes)
{
    std::string text;
    for (uint8_t byte : bytes)
        text += hex(byte, 2);
    return text;
}

std::vector<uint8_t> bytes_of(const std::string& text)
{
    if (text.size() % 2)
        fail("frame bytes need an even number of hexadecimal digits");
    std::vector<uint8_t> bytes;
    for (size_t k = 0; k < text.size(); k += 2)
        bytes.push_back(uint8_t(hex_field(text.substr(k, 2))));
    return bytes;
}

// Prints the frame's kind, sequence and words, false on an error
bool decode(const std::string& text)
{
    DecodedFrame frame = decode_transmitted(bytes_of(text));
    if (frame.error != FrameError::kNone) {
        std::cout << "error " << frame_error_name(frame.error) << "\n";
        return false;
    }
    std::cout << (frame.kind == kReplyFrame ? "reply" : "event") << " sequence " << frame.sequence << " length "
              << frame.length << "\n";
    for (const Operation& operation : frame.operations)
        std::cout << int(operation.write) << " " << int(operation.status) << " " << hex(operation.address, 4) << " "
                  << hex(operation.data, 8) << "\n";
    for (uint32_t word : frame.event)
        std::cout << hex(word, 8) << "\n";
    return true;
}

void usage()
{
    std::cerr << "usage: dtbxsim gen [options] DIR\n"
                 "       dtbxsim run [options] IN_DIR [OUT_DIR]\n"
                 "       dtbxsim eff [options]\n"
                 "       dtbxsim request [--sequence N] [--source MAC] [--broadcast] [--preamble N] OP...\n"
                 "       dtbxsim decode HEX\n";
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 2) {
        usage();
        return 2;
    }
    std::string command = argv[1];
    try {
        Options options = parse(argc, argv, 2);
        if (command == "gen") {
            if (options.positional.size() != 1)
                fail("gen needs one output folder");
            const std::string& dir = options.positional[0];
            Scenario scenario = generate(options.generator);
            write_scenario(dir + "/scenario.txt", scenario);
            for (int link = 0; link < kLinks; ++link)
                write_frames(dir + "/link" + std::to_string(link) + ".txt", frontend(scenario, link).frames);
            write_timing(dir + "/timing.txt", timing_stream(scenario));
        } else if (command == "run") {
            if (options.positional.empty() || options.positional.size() > 2)
                fail("run needs an input folder and an optional output folder");
            const std::string& in = options.positional[0];
            std::string out = options.positional.size() == 2 ? options.positional[1] : in;
            std::array<std::vector<Frame>, kLinks> frames;
            for (int link = 0; link < kLinks; ++link)
                frames[size_t(link)] = read_frames(in + "/link" + std::to_string(link) + ".txt");
            std::vector<uint8_t> timing = read_timing(in + "/timing.txt");
            for (const auto& f : frames)
                if (f.size() != timing.size())
                    fail("frame and timing files differ in length");
            Output output = run_design(frames, timing, options.design);
            write_output(out, output);
            SpyCapture capture;
            if (options.spy_source >= 0) {
                capture = spy_capture(frames, output, options.spy_source, options.spy_start, options.spy_armed);
                write_spy(out + "/spy.txt", capture);
            }
            if (!options.requests.empty())
                write_replies(out + "/replies.txt", options, output, options.spy_source >= 0 ? &capture : nullptr);
        } else if (command == "eff") {
            efficiency(options);
        } else if (command == "request") {
            if (options.positional.empty() || options.positional.size() > size_t(kMaxOperations))
                fail("request needs 1 to 32 operations");
            std::vector<Operation> operations;
            for (const std::string& text : options.positional)
                operations.push_back(operation_of(text));
            std::cout << bytes_text(request_frame(uint16_t(options.sequence), operations, options.source,
                                                  options.destination, options.preamble))
                      << "\n";
        } else if (command == "decode") {
            if (options.positional.size() != 1)
                fail("decode needs the frame bytes in hexadecimal");
            if (!decode(options.positional[0]))
                return 1;
        } else {
            usage();
            return 2;
        }
    } catch (const std::exception& error) {
        std::cerr << "dtbxsim: " << error.what() << "\n";
        return 1;
    }
    return 0;
}
