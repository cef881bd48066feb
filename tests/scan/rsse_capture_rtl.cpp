// ============================================================================
// rsse_capture_rtl.cpp  RTL next state of loaded scan patterns
// ============================================================================

#include "Vrsse.h"
#include "verilated.h"
#include "verilated_syms.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

namespace {

struct Bit {
  uint8_t* byte = nullptr;
  uint8_t mask = 0;
};

struct Memory {
  std::string name;
  const VerilatedVar* array = nullptr;
  void* array_data = nullptr;
  const VerilatedVar* output = nullptr;
  void* output_data = nullptr;
  std::string contents_prefix;
};

[[noreturn]] void fail(const std::string& message) {
  std::printf("capture_rtl: FAIL %s\n", message.c_str());
  std::exit(1);
}

// ----------------------------------------------------------------------------
// Names
// ----------------------------------------------------------------------------

// Splits "a.b[2].c[3][4]" at the dots outside brackets.
std::vector<std::string> split_path(const std::string& name) {
  std::vector<std::string> parts;
  std::string part;
  int depth = 0;
  for (char c : name) {
    if (c == '[') depth++;
    if (c == ']') depth--;
    if (c == '.' && depth == 0) {
      parts.push_back(part);
      part.clear();
    } else {
      part += c;
    }
  }
  parts.push_back(part);
  return parts;
}

class Design {
 public:
  explicit Design(VerilatedContext* context) : scopes_(context->scopeNameMap()) {}

  // Scope and variable of a dotted RTL name, such as u_ctrl.active_cfg.
  bool variable(const std::string& name, const VerilatedVar** var, std::string* why) const {
    std::vector<std::string> parts = split_path(name);
    std::string scope_name = "TOP.rsse";
    for (size_t i = 0; i + 1 < parts.size(); i++) scope_name += "." + parts[i];
    auto scope = scopes_->find(scope_name.c_str());
    if (scope == scopes_->end()) {
      *why = "no scope " + scope_name;
      return false;
    }
    const VerilatedVarNameMap* vars = scope->second->varsp();
    if (!vars) {
      *why = "scope " + scope_name + " has no variables";
      return false;
    }
    auto found = vars->find(parts.back().c_str());
    if (found == vars->end()) {
      *why = "no variable " + parts.back() + " in " + scope_name;
      return false;
    }
    *var = &found->second;
    return true;
  }

  // One register bit in the netlist's naming: unpacked indices as declared,
  // then one packed index, the declared one of a one-dimensional vector or
  // the offset from the least significant bit of a flattened one. A packed
  // part of one bit takes no index, as in the netlist.
  bool bit(const std::string& name, Bit* out, std::string* why) const {
    size_t open = name.size();
    std::vector<int> indices;
    while (open > 0 && name[open - 1] == ']') {
      size_t start = name.rfind('[', open - 1);
      if (start == std::string::npos) break;
      std::string text = name.substr(start + 1, open - start - 2);
      if (text.empty() || text.find_first_not_of("0123456789") != std::string::npos) break;
      indices.insert(indices.begin(), std::atoi(text.c_str()));
      open = start;
    }
    const VerilatedVar* var = nullptr;
    if (!variable(name.substr(0, open), &var, why)) return false;
    int unpacked = var->udims();
    int expected = unpacked + (var->entBits() > 1 ? 1 : 0);
    if (static_cast<int>(indices.size()) != expected) {
      *why = "takes " + std::to_string(expected) + " indices, the name has " + std::to_string(indices.size());
      return false;
    }
    void* data = var->datap();
    for (int dim = 1; dim <= unpacked; dim++) {
      data = var->datapAdjustIndex(data, dim, indices[dim - 1]);
      if (!data) {
        *why = "unpacked index " + std::to_string(indices[dim - 1]) + " out of range";
        return false;
      }
    }
    int offset = 0;
    if (var->entBits() == 1) {
      offset = 0;
    } else if (var->pdims() == 1) {
      const VerilatedRange& range = var->packedRanges()[0];
      offset = std::abs(indices.back() - range.right());
      if (indices.back() < range.low() || indices.back() > range.high()) {
        *why = "packed index " + std::to_string(indices.back()) + " out of range";
        return false;
      }
    } else if (var->pdims() > 1) {
      offset = indices.back();
      if (offset >= static_cast<int>(var->entBits())) {
        *why = "packed offset " + std::to_string(offset) + " out of range";
        return false;
      }
    }
    out->byte = static_cast<uint8_t*>(data) + offset / 8;
    out->mask = static_cast<uint8_t>(1u << (offset % 8));
    return true;
  }

  // Every bit name of a variable, in the same naming.
  bool bit_names(const std::string& name, std::vector<std::string>* names, std::string* why) const {
    const VerilatedVar* var = nullptr;
    if (!variable(name, &var, why)) return false;
    std::vector<std::string> prefixes = {name};
    for (const VerilatedRange& range : var->unpackedRanges()) {
      std::vector<std::string> next;
      for (const std::string& prefix : prefixes) {
        for (int index = range.low(); index <= range.high(); index++) {
          next.push_back(prefix + "[" + std::to_string(index) + "]");
        }
      }
      prefixes.swap(next);
    }
    for (const std::string& prefix : prefixes) {
      if (var->entBits() == 1) {
        names->push_back(prefix);
      } else if (var->pdims() == 1) {
        const VerilatedRange& range = var->packedRanges()[0];
        for (int index = range.low(); index <= range.high(); index++) {
          names->push_back(prefix + "[" + std::to_string(index) + "]");
        }
      } else {
        for (uint32_t offset = 0; offset < var->entBits(); offset++) {
          names->push_back(prefix + "[" + std::to_string(offset) + "]");
        }
      }
    }
    return true;
  }

 private:
  const VerilatedScopeNameMap* scopes_;
};

// ----------------------------------------------------------------------------
// Values
// ----------------------------------------------------------------------------

// Writes a hexadecimal word, least significant digit last, into an element.
void put_hex(void* data, uint32_t bits, const std::string& text) {
  uint8_t* bytes = static_cast<uint8_t*>(data);
  uint32_t size = (bits + 7) / 8;
  for (uint32_t i = 0; i < size; i++) bytes[i] = 0;
  uint32_t position = 0;
  for (auto digit = text.rbegin(); digit != text.rend() && position < bits; ++digit, position += 4) {
    char c = *digit;
    uint32_t value = (c >= '0' && c <= '9') ? c - '0' : (c >= 'a' && c <= 'f') ? c - 'a' + 10
                   : (c >= 'A' && c <= 'F') ? c - 'A' + 10 : 0;
    for (uint32_t k = 0; k < 4 && position + k < bits; k++) {
      if (value & (1u << k)) bytes[(position + k) / 8] |= static_cast<uint8_t>(1u << ((position + k) % 8));
    }
  }
}

std::vector<std::string> read_words(const std::string& path) {
  std::ifstream file(path);
  if (!file) fail(path + " is missing");
  std::vector<std::string> words;
  std::string word;
  while (file >> word) words.push_back(word);
  return words;
}

void set_port(Vrsse* top, const std::string& port, const std::string& hex) {
  uint64_t value = std::strtoull(hex.c_str(), nullptr, 16);
  if (port == "smp_valid") top->smp_valid = value;
  else if (port == "smp_first") top->smp_first = value;
  else if (port == "smp_i") top->smp_i = value;
  else if (port == "smp_q") top->smp_q = value;
  else if (port == "core_rst_n") top->core_rst_n = value;
  else if (port == "ring_rst_n") top->ring_rst_n = value;
  else if (port == "ring_in") top->ring_in = value;
  else if (port == "sync_in") top->sync_in = value;
  else if (port == "scan_in") top->scan_in = value;
  else fail("no input port " + port);
}

// ----------------------------------------------------------------------------
// Modes
// ----------------------------------------------------------------------------

// list VARIABLES OUT: the bit names of every register variable named in
// VARIABLES, or the reason why a variable is not found.
int list_bits(const Design& design, const std::string& in_path, const std::string& out_path) {
  std::ifstream in(in_path);
  if (!in) fail(in_path + " is missing");
  std::ofstream out(out_path);
  std::string name;
  int count = 0;
  while (in >> name) {
    std::vector<std::string> names;
    std::string why;
    if (!design.bit_names(name, &names, &why)) {
      out << "unresolved " << name << " " << why << "\n";
      continue;
    }
    for (const std::string& bit : names) out << "bit " << name << " " << bit << "\n";
    count += names.size();
  }
  std::printf("capture_rtl: %d register bits listed\n", count);
  return 0;
}

// capture PLAN OUT_PREFIX: for each pattern, deposit the registers, memories
// and memory outputs, hold the inputs, pulse core_clk and then ring_clk, and
// write the next state of the compared registers.
int capture(VerilatedContext* context, Vrsse* top, const Design& design, const std::string& plan_path,
            const std::string& out_prefix) {
  std::ifstream plan(plan_path);
  if (!plan) fail(plan_path + " is missing");
  int patterns = 0;
  std::vector<Bit> bits;
  std::vector<bool> compared;
  std::vector<Memory> memories;
  std::string values_prefix, ports_prefix, outputs_prefix;
  std::string line;
  int number = 0;
  while (std::getline(plan, line)) {
    number++;
    std::istringstream words(line);
    std::string key;
    if (!(words >> key) || key[0] == '#') continue;
    if (key == "patterns") {
      words >> patterns;
    } else if (key == "register") {
      std::string name;
      int read = 0;
      words >> name >> read;
      Bit bit;
      std::string why;
      if (!design.bit(name, &bit, &why)) fail(plan_path + ":" + std::to_string(number) + ": " + name + ": " + why);
      bits.push_back(bit);
      compared.push_back(read != 0);
    } else if (key == "memory") {
      Memory memory;
      std::string array, output;
      words >> memory.name >> array >> output >> memory.contents_prefix;
      std::string why;
      if (memory.contents_prefix.empty()) fail(plan_path + ":" + std::to_string(number) + ": unparsed line: " + line);
      if (!design.variable(memory.name + "." + array, &memory.array, &why) ||
          !design.variable(memory.name + "." + output, &memory.output, &why)) {
        fail(plan_path + ":" + std::to_string(number) + ": " + why);
      }
      if (memory.array->udims() != 1) fail(memory.name + "." + array + " is not an array of words");
      memory.array_data = memory.array->datap();
      memory.output_data = memory.output->datap();
      memories.push_back(memory);
    } else if (key == "values") {
      words >> values_prefix;
    } else if (key == "ports") {
      words >> ports_prefix;
    } else if (key == "outputs") {
      words >> outputs_prefix;
    } else {
      fail(plan_path + ":" + std::to_string(number) + ": unparsed line: " + line);
    }
  }
  if (patterns <= 0 || bits.empty() || values_prefix.empty() || ports_prefix.empty() || outputs_prefix.empty()) {
    fail(plan_path + " names no patterns, registers, values, ports or outputs");
  }

  for (int pattern = 0; pattern < patterns; pattern++) {
    std::string suffix = "_" + std::to_string(pattern);

    // Inputs, clocks low, shift mode as the load leaves it
    top->core_clk = 0;
    top->ring_clk = 0;
    top->scan_en = 1;
    std::vector<std::string> ports = read_words(ports_prefix + suffix + ".txt");
    if (ports.size() % 2) fail(ports_prefix + suffix + ".txt has an odd number of words");
    for (size_t i = 0; i < ports.size(); i += 2) set_port(top, ports[i], ports[i + 1]);
    top->eval();

    // Loaded state
    std::vector<std::string> values = read_words(values_prefix + suffix + ".txt");
    if (values.size() != 1 || values[0].size() != bits.size()) {
      fail(values_prefix + suffix + ".txt does not hold one value for each of " + std::to_string(bits.size()) +
           " registers");
    }
    for (size_t i = 0; i < bits.size(); i++) {
      if (values[0][i] == '1') *bits[i].byte |= bits[i].mask;
      else *bits[i].byte &= static_cast<uint8_t>(~bits[i].mask);
    }

    // Memory contents and read registers
    std::vector<std::string> outputs = read_words(outputs_prefix + suffix + ".hex");
    if (outputs.size() != memories.size()) fail(outputs_prefix + suffix + ".hex does not hold one word a memory");
    for (size_t m = 0; m < memories.size(); m++) {
      const Memory& memory = memories[m];
      std::string path = memory.contents_prefix + suffix + ".hex";
      std::vector<std::string> words = read_words(path);
      const VerilatedRange& range = memory.array->unpackedRanges()[0];
      if (static_cast<int>(words.size()) != range.elements()) fail(path + " does not fill " + memory.name);
      for (int word = 0; word < range.elements(); word++) {
        void* element = memory.array->datapAdjustIndex(memory.array_data, 1, range.low() + word);
        put_hex(element, memory.array->entBits(), words[word]);
      }
      put_hex(memory.output_data, memory.output->entBits(), outputs[m]);
    }
    top->eval();

    // Capture: scan_en low, one core_clk pulse, then one ring_clk pulse. The
    // read registers hold their word through both pulses, as the netlist
    // testbench forces them.
    top->scan_en = 0;
    top->eval();
    context->timeInc(1);
    top->core_clk = 1;
    top->eval();
    context->timeInc(1);
    top->core_clk = 0;
    top->eval();
    for (size_t m = 0; m < memories.size(); m++) {
      put_hex(memories[m].output_data, memories[m].output->entBits(), outputs[m]);
    }
    top->eval();
    context->timeInc(1);
    top->ring_clk = 1;
    top->eval();
    context->timeInc(1);
    top->ring_clk = 0;
    top->eval();

    std::ofstream out(out_prefix + suffix + ".txt");
    std::string state;
    for (size_t i = 0; i < bits.size(); i++) {
      if (compared[i]) state += (*bits[i].byte & bits[i].mask) ? '1' : '0';
    }
    out << state << "\n";
    std::printf("capture_rtl: pattern %d captured %zu registers\n", pattern, state.size());
  }
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);

  // A random loaded state breaks the design's own assertions, which hold
  // only for states reached from reset, so they are off here.
  context->assertOn(false);
  auto top = std::make_unique<Vrsse>(context.get(), "TOP");
  top->core_clk = 0;
  top->ring_clk = 0;
  top->eval();
  Design design(context.get());

  std::vector<std::string> arguments;
  for (int i = 1; i < argc; i++) {
    if (argv[i][0] != '+') arguments.push_back(argv[i]);
  }
  int status = 1;
  if (arguments.size() == 3 && arguments[0] == "list") {
    status = list_bits(design, arguments[1], arguments[2]);
  } else if (arguments.size() == 3 && arguments[0] == "capture") {
    status = capture(context.get(), top.get(), design, arguments[1], arguments[2]);
  } else {
    fail("usage: list VARIABLES OUT | capture PLAN OUT_PREFIX");
  }
  top->final();
  return status;
}
