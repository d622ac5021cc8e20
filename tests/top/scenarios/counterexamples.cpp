// Model counterexamples replayed at the pins
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <dirent.h>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

#include "common.h"

namespace {

// Orders of notional N are instrument 100 bought at price 1, quantity N, multiplier 1
constexpr uint32_t unit_instrument = 100;

struct Step {
    int line = 0;
    std::string text;
    bool timed = false;
    int cycle = 0;
    std::string subject;                 // "host", "laneN" or the first word
    std::string verb;
    std::map<std::string, std::string> fields;
    bool stomp = false;                  // orders: the frame leaves stomped
};

bool parse_step(const std::string& raw, int number, Step& step, std::string& error) {
    std::istringstream words(raw);
    std::string word;
    step.line = number;
    step.text = raw;
    std::vector<std::string> plain;
    while (words >> word) {
        size_t equal = word.find('=');
        if (equal == std::string::npos) {
            plain.push_back(word);
        } else if (word.compare(0, equal, "cycle") == 0 && plain.empty() && step.fields.empty()) {
            step.timed = true;
            step.cycle = std::atoi(word.c_str() + equal + 1);
        } else {
            step.fields[word.substr(0, equal)] = word.substr(equal + 1);
        }
    }
    if (plain.empty()) {
        error = "no verb";
        return false;
    }
    step.subject = plain[0];
    step.verb = plain.size() > 1 ? plain[1] : "";
    if (plain.size() > 2 && step.verb == "venue")
        step.verb += " " + plain[2];
    else if (plain.size() > 2)
        step.fields["_extra"] = plain[2];
    return true;
}

uint32_t field(const Step& step, const char* name, uint32_t fallback = 0) {
    auto found = step.fields.find(name);
    return found == step.fields.end() ? fallback : static_cast<uint32_t>(std::strtoul(found->second.c_str(), nullptr, 0));
}

std::string text(const Step& step, const char* name) {
    auto found = step.fields.find(name);
    return found == step.fields.end() ? std::string() : found->second;
}

int lane_of(const Step& step) {
    if (step.subject.size() == 5 && step.subject.compare(0, 4, "lane") == 0 && step.subject[4] >= '0' &&
        step.subject[4] <= '3')
        return step.subject[4] - '0';
    return -1;
}

struct Replay {
    GatewayBench& gateway;
    Bench& bench;
    std::string path;
    std::map<std::string, uint64_t> tokens;
    std::set<uint32_t> accounts;
    std::set<std::pair<int, int>> sessions;
    uint64_t next_token;
    std::vector<std::string> disagreements;
    std::vector<std::string> unreachable;

    uint64_t token(const std::string& name) {
        auto found = tokens.find(name);
        if (found != tokens.end())
            return found->second;
        uint64_t t = next_token + tokens.size() + 1;
        tokens[name] = t;
        return t;
    }

    void session(int lane, int index) {
        if (index > 1 && sessions.insert({lane, index}).second)
            gateway.configure_session(lane, index);
    }

    // An order frame, with its FCS spoiled when it is to leave stomped
    void order(const Step& step, int lane, uint64_t token_value, uint32_t account, uint32_t notional, bool stomp,
               uint64_t not_before, const std::string& expected_result) {
        int index = static_cast<int>(field(step, "session", 0));
        session(lane, index);
        refmodel::Order o = gateway.order(token_value, account, unit_instrument, 1, notional, 1);
        std::vector<uint8_t> frame = gateway.client_segment(lane, index, refmodel::make_order(o), !stomp);
        if (stomp)
            frame[frame.size() - 1] ^= 0x01;
        TrafficOptions options;
        options.not_before = not_before;
        options.label = path + ":" + std::to_string(step.line) + " " + step.text;
        // The case file is the trace of a faulty variant, so its result only informs. The design's
        // frame is compared with the reference model's like any other.
        if (!expected_result.empty()) {
            std::string where = options.label;
            options.on_model = [this, expected_result, where](const refmodel::OutFrame& out) {
                bool neuter = out.decisions.empty() || out.decisions.front().neuter;
                const char* got = neuter ? "neuter" : "pass";
                if (expected_result != got)
                    disagreements.push_back(where + ": the reference model decides " + got +
                                            " (code " + std::to_string(out.decisions.empty() ? 0 : out.decisions.front().code) +
                                            "), the design is compared with that");
            };
        }
        gateway.send_order_frame(lane, frame, options);
    }

    void venue(const Step& step, int lane, const std::vector<uint8_t>& message) {
        int index = static_cast<int>(field(step, "session", 0));
        session(lane, index);
        TrafficOptions options;
        options.label = path + ":" + std::to_string(step.line) + " " + step.text;
        gateway.send_venue_frame(lane, gateway.venue_segment(lane, index, message), options);
    }

    void host_limit(uint32_t account, uint32_t limit) {
        refmodel::CreditRecord now = gateway.model.credit(account);
        gateway.set_credit(account, limit, now.open, now.filled);
    }

    void clear_lock(uint32_t account) {
        gateway.write(address::credit_account, account);
        gateway.write(address::credit_command, 3);
        gateway.sync();
    }

    void check_accounts() {
        gateway.wait_traffic(200000, "counterexample traffic");
        for (uint32_t account : accounts)
            gateway.compare_credit(account);
    }
};

void replay_file(GatewayBench& gateway, const std::string& path, int file_index) {
    Bench& bench = gateway.bench;

    // Give every file its own token values, because the entries of earlier files stay live
    Replay replay{gateway, bench, path};
    replay.next_token = 0xCA5E000000000000ull + (static_cast<uint64_t>(file_index) << 16);
    std::ifstream in(path);
    std::vector<Step> steps;
    std::string raw;
    int number = 0;
    while (std::getline(in, raw)) {
        ++number;
        size_t hash = raw.find('#');
        if (hash != std::string::npos)
            raw = raw.substr(0, hash);
        if (raw.find_first_not_of(" \t\r") == std::string::npos)
            continue;
        Step step;
        std::string error;
        if (!parse_step(raw, number, step, error))
            bench.fail("%s:%d: unparsed line '%s' (%s)", path.c_str(), number, raw.c_str(), error.c_str());
        steps.push_back(step);
    }

    // Give each order its fate. A lane's frames leave in order, so every sent or stomp step takes
    // the oldest earlier order of its lane and token that has no fate yet.
    std::vector<bool> fated(steps.size(), false);
    for (size_t i = 0; i < steps.size(); ++i) {
        if (steps[i].verb != "sent" && steps[i].verb != "stomp")
            continue;
        bool found = false;
        for (size_t j = 0; j < i && !found; ++j)
            if (steps[j].verb == "order" && steps[j].subject == steps[i].subject && !fated[j] &&
                text(steps[j], "token") == text(steps[i], "token")) {
                fated[j] = true;
                steps[j].stomp = steps[i].verb == "stomp";
                found = true;
            }
        if (!found)
            bench.fail("%s:%d: '%s' meets no earlier order of its token", path.c_str(), steps[i].line,
                       steps[i].text.c_str());
    }

    // Play the steps; timed steps of one group keep their spacing in core cycles.
    // Requests of two lanes within one turn of the 9-slot credit wheel are applied in an order
    // that depends on the wheel phase, which the pins cannot see, so a step on another lane
    // starts at least 14 cycles after the one before. It still meets it in the 15-cycle pipeline.
    const double core_ns = 1000.0 / 90.0;
    const int lane_separation_cycles = 14;
    uint64_t group_start = 0;
    int group_cycle = -1;
    uint64_t previous_at = 0;
    int previous_lane = -1;
    for (const Step& step : steps) {
        int lane = lane_of(step);
        uint32_t account = field(step, "account");
        if (step.fields.count("account"))
            replay.accounts.insert(account);
        uint64_t at = 0;
        if (step.timed) {
            if (group_cycle < 0) {
                group_cycle = step.cycle;
                group_start = bench.kernel.now() + from_ns(2000);
                previous_lane = -1;
            }
            at = group_start + from_ns(core_ns * (step.cycle - group_cycle));
            uint64_t earliest = previous_at + from_ns(core_ns * lane_separation_cycles);
            if (lane >= 0 && previous_lane >= 0 && lane != previous_lane && at < earliest)
                at = earliest;
            if (lane >= 0) {
                previous_at = at;
                previous_lane = lane;
            }
        } else if (group_cycle >= 0 && step.subject != "run" && step.subject != "check") {
            gateway.wait_traffic(200000, "counterexample group");
            group_cycle = -1;
        }

        if (step.subject == "setup") {
            gateway.set_credit(account, field(step, "limit"), field(step, "open"), field(step, "filled"));
        } else if (step.subject == "host") {
            if (at)
                bench.kernel.run_until_time(at > from_ns(600) ? at - from_ns(600) : at);
            std::string verb = step.verb.empty() ? text(step, "_extra") : step.verb;
            if (text(step, "_extra") == "clear_lock")
                verb = "clear_lock";
            if (verb == "clear_lock")
                replay.clear_lock(account);
            else if (verb == "write")
                gateway.set_credit(account, field(step, "limit"), field(step, "open"), field(step, "filled"));
            else if (verb == "read")
                gateway.compare_credit(account);
            else if (step.fields.count("limit"))
                replay.host_limit(account, field(step, "limit"));
            else
                bench.fail("%s:%d: unparsed host step '%s'", path.c_str(), step.line, step.text.c_str());
        } else if (lane >= 0 && step.verb == "order") {
            uint64_t t = step.fields.count("token") ? replay.token(step.fields.at("token")) : replay.token(
                                                                                               "line" + std::to_string(step.line));
            replay.order(step, lane, t, account, field(step, "notional", 1), step.stomp, at,
                         step.fields.count("result") ? step.fields.at("result") : "");
            if (!step.timed)
                gateway.wait_traffic(200000, "counterexample order");
        } else if (lane >= 0 && step.verb == "undo") {
            // An undo at the pins: the order is charged, then its frame leaves stomped
            replay.order(step, lane, replay.token("line" + std::to_string(step.line)), account,
                         field(step, "notional", 1), true, at, "");
        } else if (lane >= 0 && step.verb == "release") {
            // A release at the pins: an order that is charged, then filled at price 0
            uint64_t t = replay.token("line" + std::to_string(step.line));
            uint32_t open = field(step, "open", 1);
            replay.order(step, lane, t, account, open, false, at, "");
            gateway.wait_traffic(200000, "order before a release");
            uint32_t filled = field(step, "filled", 0);
            replay.venue(step, lane, refmodel::make_executed(t, open, open ? filled / open : 0, 0, 1));

            // Let the fill's release land before the next step, which the pins could not order otherwise
            gateway.wait_traffic(200000, "fill of a release");
        } else if (lane >= 0 && (step.verb == "sent" || step.verb == "stomp")) {
            // The fate was given to the order's frame when it was sent
        } else if (lane >= 0 && step.verb.compare(0, 5, "venue") == 0) {
            uint64_t t = replay.token(text(step, "token"));
            std::string kind = step.verb.substr(6);
            if (kind == "reject")
                replay.venue(step, lane, refmodel::make_rejected(t, 1));
            else if (kind == "ack" || kind == "acknowledge" || kind == "accept")
                replay.venue(step, lane, refmodel::make_accepted(t, 1, 1));
            else if (kind == "cancel")
                replay.venue(step, lane, refmodel::make_cancelled(t, field(step, "released"), 0));
            else if (kind == "fill") {
                uint32_t released = field(step, "released");
                uint32_t filled = field(step, "filled");
                replay.venue(step, lane, refmodel::make_executed(t, released, released ? filled / released : 0, 0, 1));
            } else
                bench.fail("%s:%d: unparsed venue step '%s'", path.c_str(), step.line, step.text.c_str());
            gateway.wait_traffic(200000, "counterexample venue message");
        } else if (step.subject == "alarm" || step.verb == "inject") {
            replay.unreachable.push_back(path + ":" + std::to_string(step.line) + " '" + step.text +
                                         "' (a stored-word error cannot be made at the pins)");
        } else if (step.subject == "run") {
            gateway.wait_traffic(200000, "counterexample run");
            group_cycle = -1;
        } else if (step.subject == "check") {
            replay.check_accounts();
            group_cycle = -1;
        } else {
            bench.fail("%s:%d: unparsed line '%s'", path.c_str(), step.line, step.text.c_str());
        }
    }
    gateway.wait_traffic(200000, "counterexample end");
    for (const std::string& disagreement : replay.disagreements)
        bench.note("%s", disagreement.c_str());
    for (const std::string& missing : replay.unreachable)
        bench.check(false, "not replayable: %s", missing.c_str());
    bench.note("%s: %zu steps replayed", path.c_str(), steps.size());
}

void model_cases(Bench& bench) {
    std::vector<std::string> files;
    const char* root = std::getenv("TB_CASES");
    std::string folder = root ? root : "tests/cases";
    if (DIR* dir = opendir(folder.c_str())) {
        while (dirent* entry = readdir(dir)) {
            std::string name = entry->d_name;
            if (name.rfind("model_", 0) == 0 && name.size() > 4 && name.substr(name.size() - 4) == ".txt")
                files.push_back(folder + "/" + name);
        }
        closedir(dir);
    }
    std::sort(files.begin(), files.end());
    if (files.empty())
        bench.fail("no %s/model_*.txt counterexample files to replay", folder.c_str());

    GatewayBench gateway(bench);
    standard_start(gateway);
    gateway.set_instrument(unit_instrument, false, false, 1000000, 10, 1);
    TrafficOptions options;
    gateway.send_feed_frame(gateway.feed_datagram({{unit_instrument, 1, 1}}), options);
    gateway.wait_traffic(100000, "unit instrument quote");
    for (size_t i = 0; i < files.size(); ++i) {
        bench.note("replaying %s", files[i].c_str());
        replay_file(gateway, files[i], static_cast<int>(i));
    }
    standard_finish(gateway, false);
}
TestRegistration model_cases_test("model_counterexamples", "short", model_cases);

}  // namespace
