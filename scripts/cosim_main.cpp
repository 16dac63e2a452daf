// ----------------------------------------------------------------------------
// cosim_main.cpp
// Random stimulus for the RTL against netlist co-simulation
// ----------------------------------------------------------------------------

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcosim_top.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

template <class T>
static std::string hex_value(const T &value) {
    char text[24];
    snprintf(text, sizeof text, "%llx", (unsigned long long)value);
    return text;
}

template <std::size_t N>
static std::string hex_value(const VlWide<N> &value) {
    std::string text;
    char word[12];
    for (int index = N - 1; index >= 0; --index) {
        snprintf(word, sizeof word, "%08x", value[index]);
        text += word;
    }
    return text;
}

#include "cosim_names.h"

// ============================================================================
// Options
// ============================================================================

struct Options {
    uint64_t seed = 1;
    uint64_t cycles = 100000;
    int bclk_period = 2;
    int hclk_period = 2;
    int hclk_phase = 0;
    int sclk_period = 2;
    int reset_cycles = 8;
    double reset_rate = 0.0;
    bool biased = false;
    bool registers = true;
    bool random_start = false;
    int report = 20;
    uint64_t trace_from = 0;
    uint64_t trace_to = 0;
    const char *trace_file = "cosim.vcd";
    const char *log_file = nullptr;
};

static void usage() {
    fprintf(stderr,
            "usage: cosim [--seed N] [--cycles N] [--bclk TICKS] [--hclk TICKS] [--hclk-phase TICKS]\n"
            "             [--sclk TICKS] [--reset-cycles N] [--reset-rate P] [--biased] [--random-start]\n"
            "             [--no-registers] [--report N] [--log FILE] [--trace FROM TO FILE]\n");
    exit(2);
}

static Options parse(int argc, char **argv) {
    Options options;
    for (int index = 1; index < argc; ++index) {
        std::string name = argv[index];
        auto next = [&]() -> const char * {
            if (index + 1 >= argc) usage();
            return argv[++index];
        };
        if (name == "--seed") options.seed = strtoull(next(), nullptr, 0);
        else if (name == "--cycles") options.cycles = strtoull(next(), nullptr, 0);
        else if (name == "--bclk") options.bclk_period = atoi(next());
        else if (name == "--hclk") options.hclk_period = atoi(next());
        else if (name == "--hclk-phase") options.hclk_phase = atoi(next());
        else if (name == "--sclk") options.sclk_period = atoi(next());
        else if (name == "--reset-cycles") options.reset_cycles = atoi(next());
        else if (name == "--reset-rate") options.reset_rate = atof(next());
        else if (name == "--biased") options.biased = true;
        else if (name == "--no-registers") options.registers = false;
        else if (name == "--random-start") options.random_start = true;
        else if (name == "--report") options.report = atoi(next());
        else if (name == "--log") options.log_file = next();
        else if (name == "--trace") {
            options.trace_from = strtoull(next(), nullptr, 0);
            options.trace_to = strtoull(next(), nullptr, 0);
            options.trace_file = next();
        } else if (name.rfind("+verilator", 0) == 0) continue;
        else usage();
    }
    for (int period : {options.bclk_period, options.hclk_period, options.sclk_period})
        if (period < 2 || period % 2) usage();
    return options;
}

// ============================================================================
// Stimulus
// ============================================================================

class Random {
  public:
    explicit Random(uint64_t seed) : engine(seed) {}
    uint64_t bits(int count) { return count >= 64 ? engine() : engine() & ((1ull << count) - 1); }
    bool chance(double probability) { return std::uniform_real_distribution<double>(0, 1)(engine) < probability; }
    int below(int limit) { return (int)(engine() % (uint64_t)limit); }
    template <std::size_t N>
    void fill(VlWide<N> &value) {
        for (std::size_t index = 0; index < N; ++index) value[index] = (uint32_t)engine();
    }

  private:
    std::mt19937_64 engine;
};

struct Core {
    CData *req_valid, *req_op, *req_way, *wdata_valid, *wdata_last, *wdata_dirty, *rdata_ready;
    QData *req_addr;
    VlWide<8> *wdata_data;
    CData *rtl_req_ready, *rtl_wdata_ready, *rtl_rdata_valid, *rtl_snp_valid, *rtl_snp_kind;
    int beat = 0;
    int owed = 0;
    std::deque<uint64_t> recent;
    bool request_taken = false;
    bool beat_taken = false;
};

#define CORE_PORTS(top, n)                                                                              \
    Core {                                                                                              \
        &top->core##n##_req_valid, &top->core##n##_req_op, &top->core##n##_req_way,                     \
            &top->core##n##_wdata_valid, &top->core##n##_wdata_last, &top->core##n##_wdata_dirty,       \
            &top->core##n##_rdata_ready, &top->core##n##_req_addr, &top->core##n##_wdata_data,          \
            &top->rtl_core##n##_req_ready, &top->rtl_core##n##_wdata_ready,                             \
            &top->rtl_core##n##_rdata_valid, &top->rtl_core##n##_snp_valid, &top->rtl_core##n##_snp_kind \
    }

class Stimulus {
  public:
    Stimulus(Vcosim_top *top, const Options &options)
        : top(top), random(options.seed), biased(options.biased),
          cores{CORE_PORTS(top, 0), CORE_PORTS(top, 1), CORE_PORTS(top, 2), CORE_PORTS(top, 3)} {
        clear();
        for (int index = 0; index < 32; ++index) lines.push_back(random.bits(34));
        for (int index = 0; index < 32; ++index) lines.push_back((lines[index] & ~0x7full) | random.bits(2));
    }

    // A random start gives the input ports random values as well
    void clear() {
        for (Core &core : cores) {
            *core.req_valid = *core.req_op = *core.req_way = 0;
            *core.wdata_valid = *core.wdata_last = *core.wdata_dirty = *core.rdata_ready = 0;
            *core.req_addr = 0;
            for (int word = 0; word < 8; ++word) (*core.wdata_data)[word] = 0;
        }
        top->axi_arready = top->axi_rvalid = top->axi_rid = top->axi_rresp = top->axi_rlast = 0;
        top->axi_awready = top->axi_wready = top->axi_bvalid = top->axi_bid = top->axi_bresp = 0;
        for (int word = 0; word < 8; ++word) top->axi_rdata[word] = 0;
        top->ahb_hsel = top->ahb_haddr = top->ahb_htrans = top->ahb_hwrite = top->ahb_hsize = 0;
        top->ahb_hwdata = 0;
        top->ahb_hready = 1;
    }

    // Handshakes that the coming bclk edge completes
    void sample() {
        for (Core &core : cores) {
            core.request_taken = *core.req_valid && *core.rtl_req_ready;
            core.beat_taken = *core.wdata_valid && *core.rtl_wdata_ready;
            activity.requests += core.request_taken;
            activity.write_beats += core.beat_taken;
            activity.read_beats += *core.rtl_rdata_valid && *core.rdata_ready;
            activity.snoops += *core.rtl_snp_valid;

            // EVICT_ACK, SNOOP_SUPPLY_INV and SNOOP_SUPPLY_SHARE each owe a line
            if (*core.rtl_snp_valid && *core.rtl_snp_kind >= 6) ++core.owed;
            if (*core.rtl_snp_valid && *core.rtl_snp_kind == 3) ++core.owed;
        }
        ar_taken = top->rtl_axi_arvalid && top->axi_arready;
        arid = top->rtl_axi_arid;
        aw_taken = top->rtl_axi_awvalid && top->axi_awready;
        awid = top->rtl_axi_awid;
        r_taken = top->axi_rvalid && top->rtl_axi_rready;
        b_taken = top->axi_bvalid && top->rtl_axi_bready;
        activity.ar += ar_taken;
        activity.aw += aw_taken;
        activity.w += top->rtl_axi_wvalid && top->axi_wready;
        activity.r += r_taken;
        activity.b += b_taken;
    }

    // Bus side, just after a bclk rising edge. A bclk reset abandons every
    // transaction, and the cores and the memory are reset with the block.
    void bus() {
        if (biased && !top->bresetn) {
            for (Core &core : cores) core.beat = core.owed = 0, core.recent.clear();
            reads.clear();
            writes.clear();
            current_read = current_write = -1;
            clear();
            return;
        }
        for (Core &core : cores) biased ? core_biased(core) : core_random(core);
        biased ? memory_biased() : memory_random();
    }

    // AHB transfers that the coming hclk edge completes
    void sample_registers() {
        activity.ahb += top->ahb_hsel && (top->ahb_htrans & 2) && top->ahb_hready && top->rtl_ahb_hreadyout;
    }

    struct Activity {
        uint64_t requests = 0, write_beats = 0, read_beats = 0, snoops = 0;
        uint64_t ar = 0, r = 0, aw = 0, w = 0, b = 0, ahb = 0;
    } activity;

    // Register side, just after an hclk rising edge
    void registers() {
        if (!biased) {
            top->ahb_hsel = random.bits(1);
            top->ahb_haddr = random.bits(6);
            top->ahb_htrans = random.bits(2);
            top->ahb_hwrite = random.bits(1);
            top->ahb_hsize = random.bits(3);
            top->ahb_hwdata = random.bits(32);
            top->ahb_hready = random.bits(1);
            return;
        }
        top->ahb_hsel = random.chance(0.6);
        top->ahb_haddr = random.chance(0.9) ? random.bits(4) << 2 : random.bits(6);
        top->ahb_htrans = random.chance(0.8) ? (random.chance(0.5) ? 2 : 0) : random.bits(2);
        top->ahb_hwrite = random.bits(1);
        top->ahb_hsize = random.chance(0.95) ? 2 : random.bits(3);
        top->ahb_hwdata = random.chance(0.5) ? random.bits(32) : random.bits(4) * 0x11111111u;
        top->ahb_hready = random.chance(0.9) ? top->rtl_ahb_hreadyout : random.bits(1);
    }

  private:
    void core_random(Core &core) {
        *core.req_valid = random.bits(1);
        *core.req_op = random.bits(2);
        *core.req_addr = random.bits(34);
        *core.req_way = random.bits(2);
        *core.wdata_valid = random.bits(1);
        random.fill(*core.wdata_data);
        *core.wdata_last = random.bits(1);
        *core.wdata_dirty = random.bits(1);
        *core.rdata_ready = random.bits(1);
    }

    // Valid holds its payload until the RTL takes it. A line is not asked
    // for again while the core may still have it outstanding, which would
    // break the core rules and end in a deadlock.
    void core_biased(Core &core) {
        if (core.request_taken) {
            core.recent.push_back(*core.req_addr);
            if (core.recent.size() > 24) core.recent.pop_front();
        }
        if (!*core.req_valid || core.request_taken) {
            uint64_t line = lines[random.below((int)lines.size())];
            for (int tries = 0; tries < 8 && std::find(core.recent.begin(), core.recent.end(), line) != core.recent.end(); ++tries)
                line = lines[random.below((int)lines.size())];
            *core.req_valid = random.chance(0.4);
            *core.req_op = random.bits(2);
            *core.req_addr = line;
            *core.req_way = random.bits(2);
        }
        if (core.beat_taken && core.beat && core.owed > 0) --core.owed;
        if (core.beat_taken) core.beat ^= 1;
        if (!*core.wdata_valid || core.beat_taken) {
            *core.wdata_valid = core.owed > 0 && random.chance(0.7);
            random.fill(*core.wdata_data);
            *core.wdata_last = core.beat;
            *core.wdata_dirty = random.bits(1);
        }
        *core.rdata_ready = random.chance(0.8);
    }

    void memory_random() {
        top->axi_arready = random.bits(1);
        top->axi_rvalid = random.bits(1);
        top->axi_rid = random.bits(6);
        random.fill(top->axi_rdata);
        top->axi_rresp = random.bits(2);
        top->axi_rlast = random.bits(1);
        top->axi_awready = random.bits(1);
        top->axi_wready = random.bits(1);
        top->axi_bvalid = random.bits(1);
        top->axi_bid = random.bits(6);
        top->axi_bresp = random.bits(2);
    }

    // Answers the IDs that the RTL issued, with some error responses
    void memory_biased() {
        if (ar_taken) reads.push_back({arid, 0});
        if (aw_taken) writes.push_back(awid);
        if (r_taken && current_read >= 0) {
            if (++reads[current_read].second == 2) reads.erase(reads.begin() + current_read);
            current_read = -1;
        }
        if (!top->axi_rvalid || r_taken) {
            top->axi_rvalid = 0;
            if (!reads.empty() && random.chance(0.5)) {
                current_read = random.below((int)reads.size());
                top->axi_rvalid = 1;
                top->axi_rid = reads[current_read].first;
                top->axi_rlast = reads[current_read].second;
            }
            random.fill(top->axi_rdata);
            top->axi_rresp = random.chance(0.9) ? 0 : random.bits(2);
        }
        if (b_taken && current_write >= 0) {
            writes.erase(writes.begin() + current_write);
            current_write = -1;
        }
        if (!top->axi_bvalid || b_taken) {
            top->axi_bvalid = 0;
            if (!writes.empty() && random.chance(0.3)) {
                current_write = random.below((int)writes.size());
                top->axi_bvalid = 1;
                top->axi_bid = writes[current_write];
            }
            top->axi_bresp = random.chance(0.9) ? 0 : random.bits(2);
        }
        top->axi_arready = random.chance(0.6);
        top->axi_awready = random.chance(0.6);
        top->axi_wready = random.chance(0.6);
        if (reads.size() > 64) reads.erase(reads.begin()), current_read = -1;
        if (writes.size() > 64) writes.erase(writes.begin()), current_write = -1;
    }

    Vcosim_top *top;
    Random random;
    bool biased;
    Core cores[4];
    std::vector<uint64_t> lines;
    std::vector<std::pair<int, int>> reads;
    std::vector<int> writes;
    int current_read = -1;
    int current_write = -1;
    bool ar_taken = false, aw_taken = false, r_taken = false, b_taken = false;
    int arid = 0, awid = 0;
};

// ============================================================================
// Co-simulation
// ============================================================================

static bool rising(uint64_t tick, int period, int phase) {
    return (tick + period - phase % period) % period == 0;
}

static bool level(uint64_t tick, int period, int phase) {
    return (tick + period - phase % period) % period < (uint64_t)period / 2;
}

struct Reset {
    uint64_t low_from = 0;
    uint64_t low_to = 0;
};

int main(int argc, char **argv) {
    Options options = parse(argc, argv);
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    // A random start gives the two designs different random states, so only
    // outputs are compared, payloads only under their valid, and only once
    // both resets have been released for a few cycles.
    if (options.random_start) {
        context->randReset(2);
        context->randSeed((int)options.seed);
        options.registers = false;
    }
    uint64_t compare_from = options.random_start ? options.reset_cycles + 8 : 0;
    auto top = std::make_unique<Vcosim_top>(context.get());
    FILE *log = options.log_file ? fopen(options.log_file, "w") : stdout;

#if VM_TRACE
    std::unique_ptr<VerilatedVcdC> trace;
    if (options.trace_to > options.trace_from) {
        context->traceEverOn(true);
        trace = std::make_unique<VerilatedVcdC>();
        top->trace(trace.get(), 99);
        trace->open(options.trace_file);
    }
#endif

    Stimulus stimulus(top.get(), options);
    Random resets(options.seed ^ 0x5bd1e995ull);

    // Resets low from the start, released on a random tick after reset_cycles
    Reset bus_reset{0, (uint64_t)(options.reset_cycles * options.bclk_period + resets.below(options.bclk_period))};
    Reset register_reset{0, (uint64_t)(options.reset_cycles * options.hclk_period + resets.below(options.hclk_period))};
    uint64_t ticks = options.cycles * options.bclk_period;
    uint64_t bus_cycles = 0, register_cycles = 0;
    uint64_t output_mismatches = 0, register_mismatches = 0;
    uint64_t first_output = 0, first_register = 0, register_lines = 0;
    uint64_t bus_pulses = 0, register_pulses = 0;
    std::vector<uint32_t> last_registers(register_count, 0);
    std::vector<uint32_t> polarity(register_count, 0);

    top->scan_mode = 0;
    top->scan_en = 0;
    top->scan_in = 0;

    for (uint64_t tick = 0; tick < ticks; ++tick) {
        // Random reset pulses after the first release
        if (options.reset_rate > 0) {
            if (tick >= bus_reset.low_to && rising(tick, options.bclk_period, 0) && resets.chance(options.reset_rate)) {
                bus_reset.low_from = tick + 1 + resets.below(options.bclk_period);
                bus_reset.low_to = bus_reset.low_from + 1 + resets.below(6 * options.bclk_period);
                ++bus_pulses;
            }
            if (tick >= register_reset.low_to && rising(tick, options.hclk_period, options.hclk_phase) &&
                resets.chance(options.reset_rate)) {
                register_reset.low_from = tick + 1 + resets.below(options.hclk_period);
                register_reset.low_to = register_reset.low_from + 1 + resets.below(6 * options.hclk_period);
                ++register_pulses;
            }
        }
        top->bresetn = !(tick >= bus_reset.low_from && tick < bus_reset.low_to);
        top->hresetn = !(tick >= register_reset.low_from && tick < register_reset.low_to);

        // Clock edges, then new inputs for each domain that saw a rising edge
        bool bus_edge = rising(tick, options.bclk_period, 0);
        bool register_edge = rising(tick, options.hclk_period, options.hclk_phase);
        if (bus_edge) stimulus.sample();
        if (register_edge) stimulus.sample_registers();
        top->bclk = level(tick, options.bclk_period, 0);
        top->hclk = level(tick, options.hclk_period, options.hclk_phase);
        top->sclk = level(tick, options.sclk_period, 0);
        top->eval();
        if (bus_edge) {
            stimulus.bus();
            ++bus_cycles;
        }
        if (register_edge) {
            stimulus.registers();
            ++register_cycles;
        }
        top->eval();
#if VM_TRACE
        if (trace && tick >= options.trace_from * options.bclk_period && tick < options.trace_to * options.bclk_period)
            trace->dump(tick);
#endif

        // Compare
        const auto &difference = options.random_start ? top->payload_diff : top->output_diff;
        bool output_differs = false;
        for (int index = 0; index < output_count && bus_cycles >= compare_from; ++index)
            if (difference[index / 32] >> (index % 32) & 1) output_differs = true;
        if (output_differs) {
            if (output_mismatches == 0) first_output = bus_cycles;
            if (output_mismatches < (uint64_t)options.report) {
                for (int index = 0; index < output_count; ++index)
                    if (difference[index / 32] >> (index % 32) & 1)
                        fprintf(log, "OUTPUT tick %llu bclk cycle %llu hclk cycle %llu %s: %s\n",
                                (unsigned long long)tick, (unsigned long long)bus_cycles,
                                (unsigned long long)register_cycles, output_names[index],
                                output_values(index, top.get()).c_str());
            }
            ++output_mismatches;
        }
        // A netlist flop named after an RTL wire can hold the wire inverted,
        // so such a pair takes its polarity from the last tick of the first
        // reset. The zero start is no reference for it, because the flop
        // can stand for a register of the other polarity (land_writeback
        // holds the inverse of landed1_txn[3]).
        bool first_reset = bus_reset.low_from == 0 && tick < bus_reset.low_to;
        if (tick + 1 == bus_reset.low_to && bus_reset.low_from == 0)
            for (int index = 0; index < register_count; ++index)
                polarity[index] = register_aliases[index] && (top->register_diff[index / 32] >> (index % 32) & 1);
        if (options.registers && !first_reset && (bus_edge || register_edge)) {
            bool register_differs = false;
            for (int index = 0; index < register_count; ++index) {
                uint32_t now = (top->register_diff[index / 32] >> (index % 32) & 1) ^ polarity[index];
                if (now && !last_registers[index]) {
                    register_differs = true;
                    if (register_lines++ < (uint64_t)options.report)
                        fprintf(log, "REGISTER tick %llu bclk cycle %llu hclk cycle %llu %s\n",
                                (unsigned long long)tick, (unsigned long long)bus_cycles,
                                (unsigned long long)register_cycles, register_names[index]);
                }
                last_registers[index] = now;
            }
            if (register_differs) {
                if (register_mismatches == 0) first_register = bus_cycles;
                ++register_mismatches;
            }
        }
    }

#if VM_TRACE
    if (trace) trace->close();
#endif
    const auto &activity = stimulus.activity;
    fprintf(log,
            "ACTIVITY requests %llu write beats %llu read beats %llu snoops %llu "
            "ar %llu r %llu aw %llu w %llu b %llu ahb %llu\n",
            (unsigned long long)activity.requests, (unsigned long long)activity.write_beats,
            (unsigned long long)activity.read_beats, (unsigned long long)activity.snoops,
            (unsigned long long)activity.ar, (unsigned long long)activity.r, (unsigned long long)activity.aw,
            (unsigned long long)activity.w, (unsigned long long)activity.b, (unsigned long long)activity.ahb);
    fprintf(log,
            "SUMMARY seed %llu mode %s%s bclk %d hclk %d phase %d bclk cycles %llu hclk cycles %llu "
            "reset pulses %llu/%llu output mismatch ticks %llu (first bclk cycle %llu) "
            "register mismatch events %llu (first bclk cycle %llu)\n",
            (unsigned long long)options.seed, options.biased ? "biased" : "random",
            options.random_start ? " random start" : "", options.bclk_period,
            options.hclk_period, options.hclk_phase, (unsigned long long)bus_cycles,
            (unsigned long long)register_cycles, (unsigned long long)bus_pulses,
            (unsigned long long)register_pulses, (unsigned long long)output_mismatches,
            (unsigned long long)first_output, (unsigned long long)register_mismatches,
            (unsigned long long)first_register);
    top->final();
    if (log != stdout) fclose(log);
    return output_mismatches || register_mismatches ? 1 : 0;
}
