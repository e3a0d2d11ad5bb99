// Power activity counter

#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <string_view>
#include <unordered_map>
#include <vector>

#ifndef POWER_COUNTER_ALONE
#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vpower_bench.h"
#endif

namespace {

enum Phase { RESET, IDLE, CONFIGURATION, CAPTURE, FILL, ACCUMULATION, PHASES, NO_PHASE = PHASES };
const char* const PHASE_NAMES[PHASES] = {"reset", "idle", "configuration", "capture", "fill", "accumulation"};

// Sequencer states as the RTL encodes them
enum SequencerState { SEQUENCER_IDLE = 0, SEQUENCER_CAPTURE = 1, SEQUENCER_SEARCH = 2, SEQUENCER_DRAIN = 3 };

[[noreturn]] void fail(const std::string& message) {
  std::printf("POWER FAIL: %s\n", message.c_str());
  std::fflush(stdout);
  std::exit(1);
}

struct Watch {
  std::string name;
  std::string clock;
  std::vector<std::string> pins;
  int clock_slot = -1;
  std::vector<int> pin_slots;
  std::vector<std::vector<uint64_t>> edges;  // [phase][state]
};

struct EdgeCount {
  std::string name;
  std::string net;
  int slot = -1;
};

class Counter {
 public:
  // Read the watch file: roles of the phase nets and the memory ports to watch
  void load(const std::string& path) {
    std::ifstream input(path);
    if (!input) fail("cannot read " + path);
    std::string line;
    while (std::getline(input, line)) {
      if (line.empty() || line[0] == '#') continue;
      std::istringstream fields(line);
      std::string kind;
      fields >> kind;
      if (kind == "scope") {
        fields >> scope_;
      } else if (kind == "period_ns") {
        fields >> period_ns_;
      } else if (kind == "net") {
        std::string role, net;
        fields >> role >> net;
        if (net.empty()) fail("bad line in " + path + ": " + line);
        roles_.push_back({role, net, -1});
      } else if (kind == "watch") {
        Watch watch;
        fields >> watch.name >> watch.clock;
        std::string pin;
        while (fields >> pin) watch.pins.push_back(pin);
        if (watch.pins.empty() || watch.pins.size() > 8) fail("bad watch line in " + path + ": " + line);
        watches_.push_back(watch);
      } else if (kind == "edges") {
        EdgeCount entry;
        fields >> entry.name >> entry.net;
        if (entry.net.empty()) fail("bad edges line in " + path + ": " + line);
        edge_counts_.push_back(entry);
      } else {
        fail("unknown line in " + path + ": " + line);
      }
    }
    if (scope_.empty() || period_ns_ <= 0) fail(path + " names no scope or period");
    for (const char* role : {"clock", "reset", "window", "replay", "state0", "state1", "flit", "open",
                             "decoded", "written"}) {
      bool found = false;
      for (const auto& entry : roles_) found = found || entry.role == role;
      if (!found) fail(std::string("no net with role ") + role + " in " + path);
    }
  }

  // Take a piece of the VCD stream
  void feed(const char* data, size_t length) {
    const char* end = data + length;
    while (data < end) {
      const char* newline = static_cast<const char*>(std::memchr(data, '\n', size_t(end - data)));
      if (!newline) {
        partial_.append(data, size_t(end - data));
        return;
      }
      if (partial_.empty()) {
        line(std::string_view(data, size_t(newline - data)));
      } else {
        partial_.append(data, size_t(newline - data));
        line(partial_);
        partial_.clear();
      }
      data = newline + 1;
    }
  }

  void finish(const std::string& out) {
    if (finished_) return;
    finished_ = true;
    if (!partial_.empty()) line(partial_);
    partial_.clear();
    if (!in_body_) fail("the trace ended inside its header");
    commit();
    flush_high(now_);
    if (phase_ != NO_PHASE) duration_[phase_] += now_ - phase_start_;
    write(out);
  }

 private:
  struct Role {
    std::string role;
    std::string net;
    int slot;
  };
  struct Code {
    int first = -1;
    int width = 0;
  };

  std::string scope_;
  double period_ns_ = 0;
  std::vector<Role> roles_;
  std::vector<Watch> watches_;
  std::vector<EdgeCount> edge_counts_;

  std::string partial_;
  bool in_body_ = false;
  bool finished_ = false;
  std::vector<std::string> scopes_;
  std::string header_;
  std::unordered_map<std::string, Code> codes_;
  std::vector<Code> short_codes_;
  std::vector<std::pair<std::string, int>> names_;  // net name in the scope, slot
  std::unordered_map<std::string, int> by_name_;

  // Per slot
  std::vector<uint8_t> value_;
  std::vector<uint8_t> counted_;
  std::vector<int64_t> last_;
  std::vector<uint32_t> pending_stamp_;
  std::vector<uint8_t> pending_value_;
  std::vector<uint32_t> toggles_[PHASES];
  std::vector<uint32_t> rises_[PHASES];
  std::vector<int64_t> high_[PHASES];
  std::vector<uint8_t> edge_counted_;
  std::unordered_map<int, std::vector<int>> edge_entries_;
  std::vector<std::vector<uint32_t>> run_rises_;  // [phase run][edge count entry]
  std::vector<std::vector<int64_t>> run_last_;    // cycle of the last rise, -1 for none

  std::vector<std::pair<int, uint8_t>> pending_;
  uint32_t step_ = 1;
  int64_t now_ = 0;
  bool timed_ = false;

  Phase phase_ = NO_PHASE;
  int64_t phase_start_ = 0;
  int64_t duration_[PHASES] = {};
  uint64_t cycles_[PHASES] = {};
  uint64_t cycle_ = 0;
  int64_t first_rise_ = -1;
  int64_t last_rise_ = -1;
  int64_t period_ = -1;
  uint64_t irregular_ = 0;
  std::vector<std::pair<uint64_t, Phase>> runs_;

  int clock_slot_ = -1;
  std::vector<int> reset_slots_, window_slots_, replay_slots_, flit_slots_, decoded_slots_;
  int state0_slot_ = -1, state1_slot_ = -1, open_slot_ = -1, written_slot_ = -1;
  int last_state_ = -1;
  uint64_t bad_transitions_ = 0;
  uint64_t bad_replays_ = 0;
  uint64_t bad_writes_ = 0;
  uint64_t writes_seen_ = 0;
  std::map<std::pair<int, int>, uint64_t> transitions_;

  void line(std::string_view text) {
    if (text.empty()) return;
    if (!in_body_) {
      header_ += text;
      header_ += '\n';
      if (text.find("$enddefinitions") != std::string_view::npos) {
        parse_header();
        in_body_ = true;
      }
      return;
    }
    char first = text[0];
    if (first == '#') {
      int64_t time = 0;
      for (size_t index = 1; index < text.size(); index++) {
        if (text[index] < '0' || text[index] > '9') fail("unparsed time in the trace: " + std::string(text));
        time = time * 10 + (text[index] - '0');
      }
      if (timed_) {
        if (time < now_) fail("time runs backwards in the trace at " + std::string(text));
        commit();
      }
      now_ = time;
      timed_ = true;
    } else if (first == '0' || first == '1' || first == 'x' || first == 'X' || first == 'z' || first == 'Z') {
      change(text.substr(1), text.substr(0, 1));
    } else if (first == 'b' || first == 'B') {
      size_t space = text.find(' ');
      if (space == std::string_view::npos) fail("unparsed trace line: " + std::string(text));
      change(text.substr(space + 1), text.substr(1, space - 1));
    } else if (first == 'r' || first == 'R') {
      return;
    } else if (first == '$') {
      return;  // $dumpvars, $end, $comment
    } else {
      fail("unparsed trace line: " + std::string(text));
    }
  }

  // Declarations: scopes, codes and the names in the counted scope
  void parse_header() {
    std::istringstream words(header_);
    std::string word;
    std::vector<std::string> path;
    int slots = 0;
    while (words >> word) {
      if (word == "$scope") {
        std::string kind, name;
        words >> kind >> name;
        path.push_back(name);
      } else if (word == "$upscope") {
        if (path.empty()) fail("unbalanced $upscope in the trace");
        path.pop_back();
      } else if (word == "$var") {
        std::string kind, code, reference, token;
        int width = 0;
        words >> kind >> width >> code >> reference;
        std::string range;
        while (words >> token && token != "$end") range += token;
        if (width < 1) fail("bad width for " + reference);
        auto found = codes_.find(code);
        if (found == codes_.end()) {
          Code entry;
          entry.first = slots;
          entry.width = width;
          slots += width;
          found = codes_.emplace(code, entry).first;
        } else if (found->second.width != width) {
          fail("code " + code + " declared with two widths");
        }
        std::string joined;
        for (size_t level = 0; level < path.size(); level++) {
          if (level == 0 && path[0] == "TOP") continue;
          if (!joined.empty()) joined += '.';
          joined += path[level];
        }
        if (joined != scope_) continue;
        if (width == 1) {
          add_name(reference, found->second.first);
        } else {
          int most = width - 1, least = 0;
          if (!range.empty() && std::sscanf(range.c_str(), "[%d:%d]", &most, &least) != 2) {
            fail("unparsed range " + range + " of " + reference);
          }
          for (int bit = 0; bit < width; bit++) {
            int index = most >= least ? most - bit : most + bit;
            add_name(reference + "[" + std::to_string(index) + "]", found->second.first + bit);
          }
        }
      }
    }
    header_.clear();
    short_codes_.assign(95 * 95 * 95, Code());
    for (const auto& item : codes_) {
      int key = short_key(item.first);
      if (key >= 0) short_codes_[size_t(key)] = item.second;
    }
    if (names_.empty()) fail("no net in scope " + scope_ + " of the trace");

    value_.assign(slots, 0);
    counted_.assign(slots, 0);
    last_.assign(slots, 0);
    pending_stamp_.assign(slots, 0);
    pending_value_.assign(slots, 0);
    for (int phase = 0; phase < PHASES; phase++) {
      toggles_[phase].assign(slots, 0);
      rises_[phase].assign(slots, 0);
      high_[phase].assign(slots, 0);
    }
    for (const auto& name : names_) counted_[name.second] = 1;

    // Resolve the phase nets and the watched memory pins
    int missing = 0;
    for (auto& entry : roles_) {
      auto found = by_name_.find(entry.net);
      if (found == by_name_.end()) {
        std::printf("power: phase net %s (%s) is not in the trace\n", entry.net.c_str(), entry.role.c_str());
        missing++;
        continue;
      }
      entry.slot = found->second;
      const std::string& role = entry.role;
      if (role == "clock") clock_slot_ = entry.slot;
      else if (role == "reset") reset_slots_.push_back(entry.slot);
      else if (role == "window") window_slots_.push_back(entry.slot);
      else if (role == "replay") replay_slots_.push_back(entry.slot);
      else if (role == "flit") flit_slots_.push_back(entry.slot);
      else if (role == "decoded") decoded_slots_.push_back(entry.slot);
      else if (role == "state0") state0_slot_ = entry.slot;
      else if (role == "state1") state1_slot_ = entry.slot;
      else if (role == "open") open_slot_ = entry.slot;
      else if (role == "written") written_slot_ = entry.slot;
      else fail("unknown role " + role);
    }
    for (auto& watch : watches_) {
      auto clock = by_name_.find(watch.clock);
      if (clock == by_name_.end()) {
        std::printf("power: clock net %s of %s is not in the trace\n", watch.clock.c_str(), watch.name.c_str());
        missing++;
        continue;
      }
      watch.clock_slot = clock->second;
      for (const auto& pin : watch.pins) {
        auto found = by_name_.find(pin);
        if (found == by_name_.end()) {
          std::printf("power: net %s of %s is not in the trace\n", pin.c_str(), watch.name.c_str());
          missing++;
          continue;
        }
        watch.pin_slots.push_back(found->second);
      }
      watch.edges.assign(PHASES, std::vector<uint64_t>(size_t(1) << watch.pins.size(), 0));
    }
    edge_counted_.assign(slots, 0);
    for (size_t index = 0; index < edge_counts_.size(); index++) {
      auto& entry = edge_counts_[index];
      auto found = by_name_.find(entry.net);
      if (found == by_name_.end()) {
        std::printf("power: clock net %s of %s is not in the trace\n", entry.net.c_str(), entry.name.c_str());
        missing++;
        continue;
      }
      entry.slot = found->second;
      edge_counted_[entry.slot] = 1;
      edge_entries_[entry.slot].push_back(int(index));
    }
    if (missing) fail(std::to_string(missing) + " named nets are missing from the trace");
    std::printf("power: %zu nets in %s on %d trace slots\n", names_.size(), scope_.c_str(), slots);
    std::fflush(stdout);
  }

  void add_name(const std::string& name, int slot) {
    if (by_name_.count(name)) fail("net " + name + " declared twice in the trace");
    by_name_[name] = slot;
    names_.push_back({name, slot});
  }

  // Short codes index a table, longer ones the map
  static int short_key(std::string_view code) {
    if (code.size() > 3) return -1;
    int key = 0;
    for (size_t index = code.size(); index-- > 0;) {
      int digit = static_cast<unsigned char>(code[index]) - 32;
      if (digit < 1 || digit > 94) return -1;
      key = key * 95 + digit;
    }
    return key;
  }

  const Code* find_code(std::string_view code) const {
    int key = short_key(code);
    if (key >= 0) {
      const Code& entry = short_codes_[size_t(key)];
      return entry.width ? &entry : nullptr;
    }
    auto found = codes_.find(std::string(code));
    return found == codes_.end() ? nullptr : &found->second;
  }

  void change(std::string_view code, std::string_view bits) {
    const Code* found = find_code(code);
    if (!found) fail("undeclared code " + std::string(code) + " in the trace");
    const Code& entry = *found;
    if (!counted_[entry.first] && entry.width == 1) return;
    // Extend a short vector value on the left, as VCD allows
    for (int bit = 0; bit < entry.width; bit++) {
      int from = int(bits.size()) - entry.width + bit;
      char character = from >= 0 ? bits[from] : (bits[0] == '1' ? '0' : bits[0]);
      uint8_t level = character == '1' ? 1 : 0;
      int slot = entry.first + bit;
      if (!counted_[slot]) continue;
      if (pending_stamp_[slot] == step_) {
        pending_value_[slot] = level;
        for (auto& item : pending_) {
          if (item.first == slot) item.second = level;
        }
      } else {
        pending_stamp_[slot] = step_;
        pending_value_[slot] = level;
        pending_.push_back({slot, level});
      }
    }
  }

  uint8_t next(int slot) const { return pending_stamp_[slot] == step_ ? pending_value_[slot] : value_[slot]; }

  bool any_next(const std::vector<int>& slots) const {
    for (int slot : slots) {
      if (next(slot)) return true;
    }
    return false;
  }

  // Close one time step: classify a new cycle, then count the changes
  // Only the value that a net settles to at the end of the step counts, so a zero-delay glitch
  // inside the step is never a toggle.
  void commit() {
    bool rose = clock_slot_ >= 0 && !value_[clock_slot_] && next(clock_slot_);
    if (rose) {
      Phase phase = classify();
      check_state();
      for (auto& watch : watches_) count_edge(watch, phase);
      if (phase != phase_) {
        flush_high(now_);
        if (phase_ != NO_PHASE) duration_[phase_] += now_ - phase_start_;
        phase_start_ = now_;
        runs_.push_back({cycle_, phase});
        run_rises_.emplace_back(edge_counts_.size(), 0);
        run_last_.emplace_back(edge_counts_.size(), -1);
        phase_ = phase;
      }
      cycles_[phase]++;
      cycle_++;
      if (last_rise_ >= 0) {
        int64_t gap = now_ - last_rise_;
        if (period_ < 0) period_ = gap;
        else if (gap != period_) irregular_++;
      } else {
        first_rise_ = now_;
      }
      last_rise_ = now_;
    } else {
      for (auto& watch : watches_) count_edge(watch, phase_);
    }

    for (const auto& item : pending_) {
      int slot = item.first;
      uint8_t level = item.second;
      if (level == value_[slot]) continue;
      if (phase_ != NO_PHASE) {
        toggles_[phase_][slot]++;
        if (level) rises_[phase_][slot]++;
        if (value_[slot]) high_[phase_][slot] += now_ - last_[slot];
        if (level && edge_counted_[slot]) {
          for (int index : edge_entries_[slot]) {
            run_rises_.back()[size_t(index)]++;
            run_last_.back()[size_t(index)] = int64_t(cycle_) - 1;
          }
        }
      }
      last_[slot] = now_;
      value_[slot] = level;
    }
    pending_.clear();
    step_++;
  }

  // Watched clock edges: the pin states before the edge select the energy
  void count_edge(Watch& watch, Phase phase) {
    if (phase == NO_PHASE) return;
    if (value_[watch.clock_slot] || !next(watch.clock_slot)) return;
    size_t state = 0;
    for (size_t pin = 0; pin < watch.pin_slots.size(); pin++) {
      if (value_[watch.pin_slots[pin]]) state |= size_t(1) << pin;
    }
    watch.edges[phase][state]++;
  }

  Phase classify() const {
    int state = (next(state1_slot_) << 1) | next(state0_slot_);
    if (any_next(reset_slots_)) return RESET;
    if (any_next(window_slots_)) return ACCUMULATION;
    if (state == SEQUENCER_SEARCH || state == SEQUENCER_DRAIN || any_next(replay_slots_)) return FILL;
    if (state == SEQUENCER_CAPTURE) return CAPTURE;
    if (next(open_slot_) || any_next(flit_slots_) || any_next(decoded_slots_)) return CONFIGURATION;
    return IDLE;
  }

  // Check the state encodings that the classifier assumes
  void check_state() {
    int state = (next(state1_slot_) << 1) | next(state0_slot_);
    bool in_reset = any_next(reset_slots_);
    if (last_state_ >= 0 && state != last_state_) {
      transitions_[{last_state_, state}]++;
      bool allowed = state == SEQUENCER_IDLE
                  || (last_state_ == SEQUENCER_IDLE && (state == SEQUENCER_CAPTURE || state == SEQUENCER_SEARCH))
                  || (last_state_ == SEQUENCER_CAPTURE && (state == SEQUENCER_SEARCH || state == SEQUENCER_DRAIN))
                  || (last_state_ == SEQUENCER_SEARCH && state == SEQUENCER_DRAIN);
      if (!allowed && !in_reset) bad_transitions_++;
    }
    last_state_ = state;
    // The sequencer replays only while it searches or drains after an abort
    if (!in_reset && phase_ != NO_PHASE && replay_slots_.size() && next(replay_slots_[0])
        && state != SEQUENCER_SEARCH && state != SEQUENCER_DRAIN) {
      bad_replays_++;
    }
    // A payload write follows a cycle in which the frame was open
    if (next(written_slot_) && phase_ != NO_PHASE) {
      writes_seen_++;
      if (!value_[open_slot_]) bad_writes_++;
    }
  }

  void flush_high(int64_t time) {
    for (size_t slot = 0; slot < value_.size(); slot++) {
      if (!counted_[slot]) continue;
      if (value_[slot] && phase_ != NO_PHASE) high_[phase_][slot] += time - last_[slot];
      last_[slot] = time;
    }
  }

  void write(const std::string& out) {
    if (period_ <= 0) fail("fewer than two rising edges of the clock in the trace");
    if (irregular_) fail(std::to_string(irregular_) + " clock periods differ from the first one");
    if (bad_transitions_) fail(std::to_string(bad_transitions_) + " sequencer transitions outside the state order");
    if (bad_replays_) fail(std::to_string(bad_replays_) + " cycles replay outside SEARCH and DRAIN");
    if (bad_writes_) fail(std::to_string(bad_writes_) + " payload writes without an open frame the cycle before");

    // Trace time to ns: one clock period of the trace is one SDC period
    double scale = period_ns_ / double(period_);
    std::ofstream file(out);
    if (!file) fail("cannot write " + out);
    file << "# phase cycles duration_ns\n";
    uint64_t total_cycles = 0;
    for (int phase = 0; phase < PHASES; phase++) {
      char buffer[128];
      std::snprintf(buffer, sizeof buffer, "phase %s %" PRIu64 " %.3f\n", PHASE_NAMES[phase], cycles_[phase],
                    duration_[phase] * scale);
      file << buffer;
      total_cycles += cycles_[phase];
    }
    file << "# run first_cycle phase\n";
    for (const auto& run : runs_) file << "run " << run.first << ' ' << PHASE_NAMES[run.second] << '\n';
    file << "# transition from to cycles\n";
    for (const auto& item : transitions_) {
      file << "transition " << item.first.first << ' ' << item.first.second << ' ' << item.second << '\n';
    }
    file << "# watch name phase state edges, state bit i is pin i\n";
    for (const auto& watch : watches_) {
      for (int phase = 0; phase < PHASES; phase++) {
        for (size_t state = 0; state < watch.edges[phase].size(); state++) {
          if (watch.edges[phase][state]) {
            file << "watch " << watch.name << ' ' << PHASE_NAMES[phase] << ' ' << state << ' '
                 << watch.edges[phase][state] << '\n';
          }
        }
      }
    }
    file << "# edges name net, then the net's rises in each phase run in the order above\n";
    file << "# last name, then the cycle of the net's last rise in each phase run, -1 for none\n";
    for (size_t index = 0; index < edge_counts_.size(); index++) {
      file << "edges " << edge_counts_[index].name << ' ' << edge_counts_[index].net;
      for (const auto& rises : run_rises_) file << ' ' << rises[index];
      file << "\nlast " << edge_counts_[index].name;
      for (const auto& last : run_last_) file << ' ' << last[index];
      file << '\n';
    }
    file << "# net name, then toggles rises high_ns for each phase in the order above\n";
    for (const auto& name : names_) {
      int slot = name.second;
      file << "net " << name.first;
      for (int phase = 0; phase < PHASES; phase++) {
        char buffer[96];
        std::snprintf(buffer, sizeof buffer, " %u %u %.3f", toggles_[phase][slot], rises_[phase][slot],
                      high_[phase][slot] * scale);
        file << buffer;
      }
      file << '\n';
    }
    if (!file) fail("cannot write " + out);
    std::printf("power: %" PRIu64 " cycles counted, period %" PRId64 " trace units, %zu phase runs, %" PRIu64
                " payload writes checked\n", total_cycles, period_, runs_.size(), writes_seen_);
    for (int phase = 0; phase < PHASES; phase++) {
      std::printf("power: phase %-13s %9" PRIu64 " cycles\n", PHASE_NAMES[phase], cycles_[phase]);
    }
    std::fflush(stdout);
  }
};

#ifndef POWER_COUNTER_ALONE
// Hand the VCD stream to the counter instead of a file, so that no trace is stored
class StreamFile : public VerilatedVcdFile {
 public:
  explicit StreamFile(Counter& counter) : counter_(counter) {}
  bool open(const std::string&) override { return true; }
  void close() override {}
  ssize_t write(const char* data, ssize_t length) override {
    counter_.feed(data, size_t(length));
    bytes_ += uint64_t(length);
    return length;
  }
  uint64_t bytes() const { return bytes_; }

 private:
  Counter& counter_;
  uint64_t bytes_ = 0;
};
#endif

}  // namespace

int main(int argc, char** argv) {
#ifdef POWER_COUNTER_ALONE
  // Count a VCD file, for the counter's own check
  if (argc != 4) {
    std::printf("usage: %s WATCH TRACE.vcd COUNTS\n", argv[0]);
    return 2;
  }
  Counter counter;
  counter.load(argv[1]);
  std::ifstream trace(argv[2], std::ios::binary);
  if (!trace) fail(std::string("cannot read ") + argv[2]);
  std::vector<char> buffer(1 << 16);
  while (trace) {
    trace.read(buffer.data(), std::streamsize(buffer.size()));
    counter.feed(buffer.data(), size_t(trace.gcount()));
  }
  counter.finish(argv[3]);
  return 0;
#else
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  std::string watch_path, counts_path;
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    if (argument.rfind("+power_watch=", 0) == 0) watch_path = argument.substr(argument.find('=') + 1);
    if (argument.rfind("+power_counts=", 0) == 0) counts_path = argument.substr(argument.find('=') + 1);
  }
  if (watch_path.empty() || counts_path.empty()) fail("give +power_watch=FILE and +power_counts=FILE");

  Counter counter;
  counter.load(watch_path);
  auto top = std::make_unique<Vpower_bench>(context.get());
  StreamFile stream(counter);
  auto trace = std::make_unique<VerilatedVcdC>(&stream);
  top->trace(trace.get(), 99);
  trace->open("stream");

  // Dump once per time step, after it has settled
  while (!context->gotFinish()) {
    top->eval();
    trace->dump(context->time());
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();
  trace->close();
  std::printf("power: %.1f MB of trace parsed\n", stream.bytes() / 1e6);
  counter.finish(counts_path);
  return 0;
#endif
}
