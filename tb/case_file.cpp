// ============================================================================
// case_file.cpp  Testbench case description and parser
// ============================================================================

#include "case_file.h"

#include <algorithm>
#include <fstream>
#include <map>
#include <sstream>

#include "candidates.h"
#include "random.h"

namespace tb {

namespace {

constexpr int64_t kMaskCrossing = 1000;

struct Line {
    std::string directive;
    std::vector<std::string> words;
    std::map<std::string, std::string> named;
};

bool to_int(const std::string& text, int64_t& value)
{
    try {
        size_t used = 0;
        value = std::stoll(text, &used, 0);
        return used == text.size();
    } catch (...) {
        return false;
    }
}

bool to_double(const std::string& text, double& value)
{
    try {
        size_t used = 0;
        value = std::stod(text, &used);
        return used == text.size();
    } catch (...) {
        return false;
    }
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

class Reader {
public:
    Reader(const Line& line, std::string& error) : line_(line), error_(error) {}

    int64_t integer(const std::string& key, int64_t low, int64_t high)
    {
        auto found = line_.named.find(key);
        int64_t value = 0;
        if (found == line_.named.end())
            fail("missing " + key + "=");
        else if (!to_int(found->second, value) || value < low || value > high)
            fail("bad value for " + key + ": " + found->second);
        used_.push_back(key);
        return value;
    }

    double real(const std::string& key)
    {
        auto found = line_.named.find(key);
        double value = 0;
        if (found == line_.named.end())
            fail("missing " + key + "=");
        else if (!to_double(found->second, value))
            fail("bad value for " + key + ": " + found->second);
        used_.push_back(key);
        return value;
    }

    std::string text(const std::string& key)
    {
        auto found = line_.named.find(key);
        used_.push_back(key);
        if (found == line_.named.end()) {
            fail("missing " + key + "=");
            return "";
        }
        return found->second;
    }

    bool has(const std::string& key) const { return line_.named.count(key) != 0; }

    bool flag(const std::string& word)
    {
        for (const auto& present : line_.words)
            if (present == word) {
                used_words_.push_back(word);
                return true;
            }
        return false;
    }

    // Single positional value
    std::string value()
    {
        if (line_.words.size() != 1) {
            fail("expects one value");
            return "";
        }
        used_words_.push_back(line_.words[0]);
        return line_.words[0];
    }

    void finish()
    {
        for (const auto& entry : line_.named) {
            bool known = false;
            for (const auto& key : used_)
                known |= key == entry.first;
            if (!known)
                fail("unknown key " + entry.first);
        }
        for (const auto& word : line_.words) {
            bool known = false;
            for (const auto& used : used_words_)
                known |= used == word;
            if (!known)
                fail("unknown word " + word);
        }
    }

    void fail(const std::string& message)
    {
        if (error_.empty())
            error_ = line_.directive + ": " + message;
    }

private:
    const Line& line_;
    std::string& error_;
    std::vector<std::string> used_;
    std::vector<std::string> used_words_;
};

bool parse_domain(const std::string& text, Domain& domain)
{
    static const std::map<std::string, Domain> names = {
        {"engine", Domain::kEngine}, {"rx0", Domain::kRx0}, {"rx1", Domain::kRx1},
        {"rx2", Domain::kRx2},       {"eth", Domain::kEth}, {"eth_rx", Domain::kEthRx}};
    auto found = names.find(text);
    if (found == names.end())
        return false;
    domain = found->second;
    return true;
}

bool parse_fault(const std::string& text, dtbx::FrameFault& fault)
{
    static const std::map<std::string, dtbx::FrameFault> names = {
        {"crc", dtbx::FrameFault::kCrc},
        {"header", dtbx::FrameFault::kInvalidHeader},
        {"lanes", dtbx::FrameFault::kLaneMismatch},
        {"orbit", dtbx::FrameFault::kOrbitFlag}};
    auto found = names.find(text);
    if (found == names.end())
        return false;
    fault = found->second;
    return true;
}

std::string apply(const Line& line, CaseSpec& spec)
{
    std::string error;
    Reader in(line, error);
    dtbx::GeneratorConfig& gen = spec.generator;
    const std::string& d = line.directive;
    int64_t value = 0;
    double real = 0;

    if (d == "set") {
        std::string mode = in.value();
        if (mode == "short")
            spec.long_case = false;
        else if (mode == "long")
            spec.long_case = true;
        else
            in.fail("set short or set long");
    } else if (d == "check") {
        if (in.value() != "fifo_sides")
            in.fail("only 'check fifo_sides' is known");
        spec.check_fifo_sides = true;
    } else if (d == "expect") {
        if (in.value() != "fail")
            in.fail("only 'expect fail' is known");
        spec.expect_fail = true;
    } else if (d == "seed" || d == "crossings" || d == "first_orbit" || d == "latency" ||
               d == "readout_delay") {
        if (!to_int(in.value(), value) || value < 0)
            in.fail("bad number");
        if (d == "seed")
            gen.seed = uint64_t(value);
        else if (d == "crossings")
            gen.crossings = value;
        else if (d == "first_orbit")
            gen.first_orbit = value;
        else if (d == "latency")
            spec.latency = int(value);
        else
            spec.readout_delay = int(value);
    } else if (d == "front_end_delay_ns" || d == "ttc_offset_ns") {
        if (!to_double(in.value(), real))
            in.fail("bad number");
        (d == "front_end_delay_ns" ? spec.front_end_delay_ps : spec.ttc_offset_ps) = int64_t(real * 1000.0);
    } else if (d == "random_tracks") {
        gen.tracks_per_crossing = in.real("rate");
        if (in.has("max_angle"))
            gen.max_angle_deg = in.real("max_angle");
        if (in.has("x0_min"))
            gen.x0_min = in.real("x0_min");
        if (in.has("x0_max"))
            gen.x0_max = in.real("x0_max");
        if (in.has("inefficiency"))
            gen.layer_inefficiency = in.real("inefficiency");
    } else if (d == "noise") {
        gen.noise_rate_hz = in.real("rate_hz");
    } else if (d == "resolution_ns") {
        if (!to_double(in.value(), gen.resolution_ns))
            in.fail("bad number");
    } else if (d == "require_event") {
        std::string kind = in.text("kind");
        int64_t group = in.integer("group", 0, 23);
        int found = -1;
        for (int k = 0; k < kEngineEvents; ++k)
            if (kind == event_name(k))
                found = k;
        if (found < 0)
            in.fail("unknown engine event " + kind);
        spec.required_events.push_back({found, int(group)});
    } else if (d == "hot_spot") {
        HotSpot spot;
        spot.cell = int(in.integer("cell", 0, 44));
        spot.rate = in.real("rate");
        if (in.has("from"))
            spot.from = in.integer("from", 0, 1ll << 40);
        if (in.has("to"))
            spot.to = in.integer("to", 0, 1ll << 40);
        if (spot.rate <= 0 || spot.rate > 8)
            in.fail("rate is above 0 and at most 8");
        spec.hot_spots.push_back(spot);
    } else if (d == "dead") {
        int64_t layer = in.integer("layer", 0, 3);
        int64_t cell = in.integer("cell", 0, 47);
        gen.dead_wires.push_back(int(layer * 48 + cell));
    } else if (d == "mask") {
        int64_t link = in.integer("link", 0, 2);
        if (in.has("channel"))
            spec.design.wire_enable[size_t(link)] &= ~(1ull << in.integer("channel", 0, 63));
        else
            spec.design.wire_enable[size_t(link)] = 0;
    } else if (d == "track") {
        dtbx::TrackSpec track;
        track.crossing = in.integer("crossing", 0, 1ll << 40);
        track.angle_deg = in.real("angle");
        track.x0 = in.real("x0");
        track.exact = in.flag("exact");
        gen.tracks.push_back(track);
    } else if (d == "accept" || d == "resync" || d == "parity_error") {
        int64_t crossing = in.integer("crossing", 0, 1ll << 40);
        (d == "accept" ? gen.accepts : d == "resync" ? gen.resyncs : gen.parity_errors).push_back(crossing);
    } else if (d == "misplaced_orbit") {
        spec.misplaced_orbits.push_back(in.integer("crossing", 0, 1ll << 40));
    } else if (d == "late_hit") {
        LateHit hit;
        hit.link = int(in.integer("link", 0, 2));
        hit.frame = in.integer("frame", 0, 1ll << 40);
        hit.age = int(in.integer("age", dtbx::kFrontEndAllowance + 1, 1000));
        spec.late_hits.push_back(hit);
    } else if (d == "accept_train") {
        int64_t from = in.integer("from", 0, 1ll << 40);
        int64_t every = in.integer("every", 1, 1ll << 20);
        int64_t count = in.integer("count", 1, 1ll << 20);
        for (int64_t k = 0; k < count; ++k)
            gen.accepts.push_back(from + k * every);
    } else if (d == "loss" || d == "clock_stop") {
        dtbx::LinkFault fault;
        fault.link = int(in.integer("link", 0, 2));
        fault.first_frame = in.integer("from", 0, 1ll << 40);
        fault.end_frame = in.integer("to", 0, 1ll << 40);
        fault.clock_stop = d == "clock_stop";
        if (in.has("mode")) {
            std::string mode = in.text("mode");
            if (mode == "garbage")
                spec.links[fault.link].loss_mode = LossMode::kGarbage;
            else if (mode == "stop")
                spec.links[fault.link].loss_mode = LossMode::kStop;
            else
                in.fail("mode is garbage or stop");
        }
        if (fault.end_frame <= fault.first_frame)
            in.fail("to must follow from");
        gen.link_faults.push_back(fault);
    } else if (d == "corrupt") {
        dtbx::FrameCorruption corruption;
        corruption.link = int(in.integer("link", 0, 2));
        corruption.frame = in.integer("frame", 0, 1ll << 40);
        if (!parse_fault(in.text("fault"), corruption.fault))
            in.fail("fault is crc, header, lanes or orbit");
        gen.corruptions.push_back(corruption);
    } else if (d == "phase") {
        int64_t link = in.integer("link", 0, 2);
        PhaseProfile profile;
        for (const auto& point : split(in.text("points"), ',')) {
            auto parts = split(point, ':');
            double crossing = 0, ns = 0;
            if (parts.size() != 2 || !to_double(parts[0], crossing) || !to_double(parts[1], ns)) {
                in.fail("points are crossing:ns,...");
                break;
            }
            if (!profile.points.empty() && crossing <= profile.points.back().first)
                in.fail("points must ascend");
            profile.points.push_back({crossing, ns * 1000.0});
        }
        spec.links[link].phase = profile;
    } else if (d == "skew") {
        int64_t link = in.integer("link", 0, 2);
        auto lanes = split(in.text("lanes_ps"), ',');
        if (lanes.size() != kLanes)
            in.fail("lanes_ps needs four values");
        for (size_t lane = 0; lane < lanes.size() && lane < kLanes; ++lane)
            if (!to_int(lanes[lane], spec.links[link].lane_skew_ps[lane]))
                in.fail("bad skew");
        if (in.has("clock_ps"))
            spec.links[link].clock_offset_ps = in.integer("clock_ps", 0, kBitPs - 1);
    } else if (d == "eth_frame") {
        int64_t crossing = in.integer("crossing", 0, 1ll << 40);
        spec.eth_frames.push_back({crossing, int(in.integer("bytes", 60, 1500))});
    } else if (d == "eth_phase") {
        for (const auto& point : split(in.text("points"), ',')) {
            auto parts = split(point, ':');
            double crossing = 0, ns = 0;
            if (parts.size() != 2 || !to_double(parts[0], crossing) || !to_double(parts[1], ns)) {
                in.fail("points are crossing:ns,...");
                break;
            }
            auto& points = spec.eth.receive_phase.points;
            if (!points.empty() && crossing <= points.back().first)
                in.fail("points must ascend");
            points.push_back({crossing, ns * 1000.0});
        }
    } else if (d == "bunch_stop") {
        BunchStop stop;
        stop.length_ns = in.integer("length_ns", 1, 1000000);
        if (in.has("event")) {
            stop.event_frame = int(in.integer("event", 1, 1000000));
            stop.delay_ns = in.integer("delay_ns", 0, 1000000);
        } else {
            stop.crossing = in.integer("crossing", 1, 1ll << 40);
        }
        spec.bunch_stops.push_back(stop);
    } else if (d == "eth_clock_stop") {
        int64_t crossing = in.integer("crossing", 0, 1ll << 40);
        spec.eth_clock_stops.push_back({crossing, in.integer("length_ns", 1, 1000000)});
    } else if (d == "eth_skew") {
        spec.eth.data_skew_ps = in.integer("ps", -4000, 4000);
    } else if (d == "request") {
        RequestSpec request;
        request.crossing = in.integer("crossing", 0, 1ll << 40);
        for (const auto& op : split(in.text("ops"), ',')) {
            auto parts = split(op, ':');
            dtbx::Operation operation;
            int64_t address = 0, data = 0;
            bool good = parts.size() >= 2 && to_int("0x" + parts[1], address) && address >= 0 && address < 0x10000;
            if (good && parts[0] == "r" && parts.size() == 2) {
                operation.write = false;
            } else if (good && parts[0] == "w" && parts.size() == 3 && to_int("0x" + parts[2], data) && data >= 0 &&
                       data <= 0xffffffffll) {
                operation.write = true;
                operation.data = uint32_t(data);
            } else {
                in.fail("ops are r:ADDR or w:ADDR:DATA in hexadecimal, separated by commas");
                break;
            }
            operation.address = uint16_t(address);
            request.operations.push_back(operation);
        }
        if (request.operations.empty() || request.operations.size() > size_t(dtbx::kMaxOperations))
            in.fail("a request holds 1 to 32 operations");
        if (in.has("sequence"))
            request.sequence = int(in.integer("sequence", 0, 65535));
        if (in.has("preamble"))
            request.preamble = int(in.integer("preamble", 1, 7));
        request.broadcast = in.flag("broadcast");
        if (in.has("source")) {
            auto bytes = split(in.text("source"), ':');
            if (bytes.size() != 6)
                in.fail("source is six hexadecimal bytes separated by colons");
            for (size_t k = 0; k < bytes.size() && k < 6; ++k) {
                int64_t byte = 0;
                if (!to_int("0x" + bytes[k], byte) || byte < 0 || byte > 255)
                    in.fail("bad source byte " + bytes[k]);
                request.source[k] = uint8_t(byte);
            }
        }
        if (in.has("fault")) {
            request.fault = in.text("fault");
            static const char* const faults[] = {"crc", "ethertype", "address", "kind", "count", "rx_error"};
            if (std::find(std::begin(faults), std::end(faults), request.fault) == std::end(faults))
                in.fail("fault is crc, ethertype, address, kind, count or rx_error");
        }
        if (in.has("after_reset")) {
            Domain domain = Domain::kEngine;
            if (!parse_domain(in.text("after_reset"), domain) || (domain != Domain::kEth && domain != Domain::kEthRx))
                in.fail("after_reset is eth or eth_rx");
            request.after_reset = int(domain);
        }
        spec.eth.requests.push_back(request);
    } else if (d == "read_block") {
        int64_t crossing = in.integer("crossing", 0, 1ll << 40);
        std::string what = in.text("what");
        if (what != "counters" && what != "engine_counters" && what != "rates" && what != "spy" && what != "settings")
            in.fail("what is counters, engine_counters, rates, spy or settings");
        add_block_read(spec.eth, crossing, what);
    } else if (d == "quiet") {
        spec.eth.quiet_from = in.integer("from", 0, 1ll << 40);
    } else if (d == "drain") {
        if (in.value() != "schedule")
            in.fail("only 'drain schedule' is known");
        spec.eth.drain_schedule = true;
    } else if (d == "reset") {
        ResetPulse pulse;
        if (!parse_domain(in.text("domain"), pulse.domain))
            in.fail("domain is engine, rx0, rx1, rx2, eth or eth_rx");
        pulse.crossing = in.integer("crossing", 1, 1ll << 40);
        pulse.length_ns = in.integer("length_ns", 1, 1000000);
        if (in.has("event")) {
            pulse.event_frame = int(in.integer("event", 1, 1000000));
            pulse.delay_ns = in.integer("delay_ns", 0, 1000000);
        }
        spec.resets.push_back(pulse);
    } else {
        return "unknown directive " + d;
    }
    in.finish();
    return error;
}

}  // namespace

const char* domain_name(Domain domain)
{
    switch (domain) {
    case Domain::kEngine: return "engine";
    case Domain::kRx0:    return "rx0";
    case Domain::kRx1:    return "rx1";
    case Domain::kRx2:    return "rx2";
    case Domain::kEth:    return "eth";
    case Domain::kEthRx:  return "eth_rx";
    }
    return "?";
}

std::string read_case(const std::string& path, CaseSpec& spec)
{
    std::ifstream file(path);
    if (!file)
        return "cannot open " + path;
    std::string name = path.substr(path.find_last_of('/') + 1);
    spec.name = name.substr(0, name.rfind(".txt"));
    for (int link = 0; link < kLinks; ++link) {
        spec.links[link].link = link;
        spec.links[link].seed = uint64_t(link + 1);
    }

    std::string text;
    int number = 0;
    while (std::getline(file, text)) {
        ++number;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        std::stringstream stream(text);
        Line line;
        if (!(stream >> line.directive))
            continue;
        std::string word;
        while (stream >> word) {
            size_t equals = word.find('=');
            if (equals == std::string::npos)
                line.words.push_back(word);
            else
                line.named[word.substr(0, equals)] = word.substr(equals + 1);
        }
        std::string error = apply(line, spec);
        if (!error.empty())
            return path + ":" + std::to_string(number) + ": " + error;
    }
    for (int link = 0; link < kLinks; ++link)
        spec.links[link].seed ^= spec.generator.seed << 8;

    // Hot spots: tracks within 10 degrees of the vertical whose layer 0
    // position lies in the four cells, so every layer's hit stays in or
    // beside them. They are listed in crossing order, so the model's time
    // smear of a track does not depend on the length of the run.
    std::vector<dtbx::TrackSpec> spot_tracks;
    for (size_t index = 0; index < spec.hot_spots.size(); ++index) {
        const HotSpot& spot = spec.hot_spots[index];
        dtbx::Random random(spec.generator.seed, 100 + index);
        int64_t end = spot.to < 0 ? spec.generator.crossings : std::min(spot.to, spec.generator.crossings);
        for (int64_t crossing = spot.from; crossing < end; ++crossing)
            for (int count = random.poisson(spot.rate); count > 0; --count) {
                dtbx::TrackSpec track;
                track.crossing = crossing;
                track.angle_deg = -10.0 + 20.0 * random.uniform();
                track.x0 = 2.0 * spot.cell - 1.0 + 8.0 * random.uniform();
                spot_tracks.push_back(track);
            }
    }
    std::stable_sort(spot_tracks.begin(), spot_tracks.end(),
                     [](const dtbx::TrackSpec& a, const dtbx::TrackSpec& b) { return a.crossing < b.crossing; });
    spec.generator.tracks.insert(spec.generator.tracks.end(), spot_tracks.begin(), spot_tracks.end());

    // the wire mask reaches the design through WIRE_ENABLE, long before the
    // count starts
    bool masked = false;
    for (int link = 0; link < kLinks; ++link)
        masked |= spec.design.wire_enable[size_t(link)] != ~0ull;
    if (masked) {
        RequestSpec request;
        request.crossing = kMaskCrossing;
        for (int index = 0; index < 2 * kLinks; ++index) {
            dtbx::Operation operation;
            operation.write = true;
            operation.address = uint16_t(0x0100 + 4 * index);
            operation.data = uint32_t(spec.design.wire_enable[size_t(index / 2)] >> (index % 2 ? 32 : 0));
            request.operations.push_back(operation);
        }
        spec.eth.requests.insert(spec.eth.requests.begin(), request);
    }
    return "";
}

}  // namespace tb
