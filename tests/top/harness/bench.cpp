// Testbench assembly and test runner
#include "bench.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>

std::string format_text(const char* format, va_list arguments) {
    char buffer[2048];
    std::vsnprintf(buffer, sizeof buffer, format, arguments);
    return buffer;
}

std::string hex_bytes(const std::vector<uint8_t>& bytes, size_t from, size_t count) {
    std::string text;
    char part[4];
    for (size_t i = from; i < bytes.size() && i < from + count; ++i) {
        std::snprintf(part, sizeof part, "%02X", bytes[i]);
        if (!text.empty())
            text += ' ';
        text += part;
    }
    return text;
}

namespace {
void set_bit(uint8_t& vector, int bit, bool value) {
    vector = static_cast<uint8_t>(value ? (vector | (1u << bit)) : (vector & ~(1u << bit)));
}
void set_nibble(uint16_t& vector, int index, uint8_t value) {
    vector = static_cast<uint16_t>((vector & ~(0xFu << (4 * index))) | ((value & 0xFu) << (4 * index)));
}
}

Bench::Bench(const BenchOptions& options) : kernel(options.coverage_file) {
    Vtb_top& pins = kernel.pins();
    pins.client_phy_int_n = 1;
    pins.venue_phy_int_n = 1;
    pins.host_sdram_enable = 0;
    pins.host_sdram_dq = 0;
    pins.pll_reference_glitch = 0;
    const char* plant = std::getenv("TB_PLANT");
    pins.planted_fault = static_cast<uint8_t>(plant ? std::atoi(plant) & 0xF : 0);
    for (int i = 0; i < 4; ++i) {
        PhyPins client_pins{
            [&pins, i](bool v) { set_bit(pins.client_rxc, i, v); },
            [&pins, i](bool v) { set_bit(pins.client_rx_ctl, i, v); },
            [&pins, i](uint8_t v) { set_nibble(pins.client_rxd, i, v); },
            [&pins, i] { return ((pins.client_txc >> i) & 1) != 0; },
            [&pins, i] { return ((pins.client_tx_ctl >> i) & 1) != 0; },
            [&pins, i] { return static_cast<uint8_t>((pins.client_txd >> (4 * i)) & 0xF); },
        };
        client[i].reset(new RgmiiPhy(kernel, "client" + std::to_string(i), client_pins, options.client_ppm[i],
                                     options.wander_ppm, options.wander_period_us * (1.0 + 0.13 * i)));
        PhyPins venue_pins{
            [&pins, i](bool v) { set_bit(pins.venue_rxc, i, v); },
            [&pins, i](bool v) { set_bit(pins.venue_rx_ctl, i, v); },
            [&pins, i](uint8_t v) { set_nibble(pins.venue_rxd, i, v); },
            [&pins, i] { return ((pins.venue_txc >> i) & 1) != 0; },
            [&pins, i] { return ((pins.venue_tx_ctl >> i) & 1) != 0; },
            [&pins, i] { return static_cast<uint8_t>((pins.venue_txd >> (4 * i)) & 0xF); },
        };
        venue[i].reset(new RgmiiPhy(kernel, "venue" + std::to_string(i), venue_pins, options.venue_ppm[i],
                                    options.wander_ppm, options.wander_period_us * (1.07 + 0.11 * i)));
    }
    PhyPins feed_pins{
        [&pins](bool v) { pins.feed_rxc = v; },
        [&pins](bool v) { pins.feed_rx_ctl = v; },
        [&pins](uint8_t v) { pins.feed_rxd = v & 0xF; },
        [] { return false; },
        [] { return false; },
        [] { return static_cast<uint8_t>(0); },
    };
    feed.reset(new RgmiiPhy(kernel, "feed", feed_pins, options.feed_ppm, options.wander_ppm,
                            options.wander_period_us * 0.91));
    // Put the data edges anywhere in the PHY's 1.2 ns setup and hold window
    const double setups[4] = {2.0, 1.25, 2.75, 1.6};
    for (int i = 0; i < 4; ++i) {
        client[i]->set_setup(setups[i]);
        venue[i]->set_setup(setups[(i + 1) % 4]);
    }
    feed->set_setup(2.4);
    host.reset(new BridgeHost(kernel, options.bridge_ppm));
    oscillator.reset(new Clock(kernel, [&pins](bool v) { pins.osc_clk = v; }, 40.0, options.oscillator_ppm));

    sdram.reset(new SdramModel(kernel));
    SdramModel* memory = sdram.get();
    kernel.add_monitor([memory] { memory->monitor(); });
    for (int i = 0; i < 4; ++i) {
        RgmiiPhy* c = client[i].get();
        RgmiiPhy* v = venue[i].get();
        kernel.add_monitor([c, v] {
            c->monitor();
            v->monitor();
        });
    }
}

RgmiiPhy& Bench::port(int index) {
    if (index < 4)
        return *client[index];
    if (index < 8)
        return *venue[index - 4];
    return *feed;
}

void Bench::set_reference_glitch(int pll, bool glitch) {
    Vtb_top& pins = kernel.pins();
    pins.pll_reference_glitch = static_cast<uint8_t>(glitch ? (pins.pll_reference_glitch | (1u << pll))
                                                            : (pins.pll_reference_glitch & ~(1u << pll)));
}

// Start each clock at its own phase
void Bench::start_clocks() {
    uint64_t now = kernel.now();
    oscillator->start(now + from_ns(3.0));
    host->start(now + from_ns(1.7));
    for (int i = 0; i < 4; ++i) {
        client[i]->start_clock(now + from_ns(0.3 + 0.9 * i));
        venue[i]->start_clock(now + from_ns(0.5 + 0.7 * i));
    }
    feed->start_clock(now + from_ns(2.2));
}

void Bench::check(bool condition, const char* format, ...) {
    if (condition)
        return;
    va_list arguments;
    va_start(arguments, format);
    std::string text = format_text(format, arguments);
    va_end(arguments);
    failures.push_back(text);
    std::printf("  FAIL at %.1f ns: %s\n", to_ns(kernel.now()), text.c_str());
    std::fflush(stdout);
}

void Bench::fail(const char* format, ...) {
    va_list arguments;
    va_start(arguments, format);
    std::string text = format_text(format, arguments);
    va_end(arguments);
    failures.push_back(text);
    std::printf("  FAIL at %.1f ns: %s\n", to_ns(kernel.now()), text.c_str());
    std::fflush(stdout);
    throw TestFailure{text};
}

void Bench::note(const char* format, ...) {
    va_list arguments;
    va_start(arguments, format);
    std::string text = format_text(format, arguments);
    va_end(arguments);
    std::printf("  %s\n", text.c_str());
    std::fflush(stdout);
}

void Bench::check_interfaces() {
    double setup = 1e9, hold = 1e9;
    for (int p = 0; p < 8; ++p) {
        setup = std::min(setup, port(p).worst_setup_ns);
        hold = std::min(hold, port(p).worst_hold_ns);
    }
    if (setup < 1e8 && hold < 1e8)
        note("transmit pins: worst TXD/TX_CTL setup %.3f ns and hold %.3f ns at TXC", setup, hold);
    for (int p = 0; p < 8; ++p) {
        RgmiiPhy& phy = port(p);
        check(phy.setup_violations == 0, "%s: %llu TXD/TX_CTL setup violations at TXC, worst %.3f ns",
              phy.name().c_str(), static_cast<unsigned long long>(phy.setup_violations), phy.worst_setup_ns);
        check(phy.hold_violations == 0, "%s: %llu TXD/TX_CTL hold violations at TXC, worst %.3f ns",
              phy.name().c_str(), static_cast<unsigned long long>(phy.hold_violations), phy.worst_hold_ns);
        check(phy.false_carrier == 0, "%s: %llu bytes with TX_ER outside a frame", phy.name().c_str(),
              static_cast<unsigned long long>(phy.false_carrier));
    }
    check(sdram->errors.empty(), "SDRAM: %zu protocol errors, first: %s", sdram->errors.size(),
          sdram->errors.empty() ? "" : sdram->errors.front().c_str());
    check(sdram->worst_refresh_gap_ns() <= 70312.5, "SDRAM: %.0f ns between refreshes, more than nine refresh intervals",
          sdram->worst_refresh_gap_ns());
    if (sdram->commands)
        note("SDRAM: %llu commands, %llu words written, %llu read bursts, %llu refreshes, longest refresh gap %.0f ns",
             static_cast<unsigned long long>(sdram->commands), static_cast<unsigned long long>(sdram->writes),
             static_cast<unsigned long long>(sdram->reads), static_cast<unsigned long long>(sdram->refreshes),
             sdram->worst_refresh_gap_ns());
    if (sdram->reinitializations)
        note("SDRAM: initialized again %llu times, longest pause before it %.0f ns",
             static_cast<unsigned long long>(sdram->reinitializations), sdram->excused_gap_ns);
    check(host->protocol_errors == 0, "bridge: %llu protocol errors, first: %s",
          static_cast<unsigned long long>(host->protocol_errors),
          host->protocol_messages.empty() ? "" : host->protocol_messages.front().c_str());
}

std::vector<TestCase>& test_registry() {
    static std::vector<TestCase> tests;
    return tests;
}

TestRegistration::TestRegistration(const char* name, const char* group, std::function<void(Bench&)> body,
                                   std::function<BenchOptions()> options) {
    test_registry().push_back(TestCase{name, group, std::move(body), std::move(options)});
}

// Run the selected tests, each on a fresh device
int run_tests(int argc, char** argv) {
    std::string group = "short";
    std::vector<std::string> names;
    const char* coverage = nullptr;
    bool list = false;
    for (int i = 1; i < argc; ++i) {
        if (!std::strcmp(argv[i], "--group") && i + 1 < argc)
            group = argv[++i];
        else if (!std::strcmp(argv[i], "--coverage") && i + 1 < argc)
            coverage = argv[++i];
        else if (!std::strcmp(argv[i], "--list"))
            list = true;
        else if (argv[i][0] != '+' && argv[i][0] != '-')
            names.push_back(argv[i]);
    }

    std::vector<const TestCase*> selected;
    for (const TestCase& test : test_registry()) {
        bool chosen = names.empty() ? (group == "all" || group == test.group) : false;
        for (const std::string& name : names)
            if (name == test.name)
                chosen = true;
        if (chosen)
            selected.push_back(&test);
    }
    if (list) {
        for (const TestCase* test : selected)
            std::printf("%s %s\n", test->group, test->name);
        return 0;
    }
    for (const std::string& name : names) {
        bool known = false;
        for (const TestCase& test : test_registry())
            known = known || name == test.name;
        if (!known) {
            std::printf("unknown test %s\n", name.c_str());
            std::printf("0 passed, 1 failed\n");
            return 1;
        }
    }

    int passed = 0;
    int failed = 0;
    int index = 0;
    for (const TestCase* test : selected) {
        ++index;
        std::printf("[%d/%zu] %s\n", index, selected.size(), test->name);
        std::fflush(stdout);
        auto begin = std::chrono::steady_clock::now();
        BenchOptions options = test->options ? test->options() : BenchOptions();
        std::string coverage_name;
        if (coverage) {
            coverage_name = std::string(coverage) + "." + test->name + ".dat";
            options.coverage_file = coverage_name.c_str();
        }
        std::unique_ptr<Bench> bench(new Bench(options));
        try {
            test->body(*bench);
            bench->check_interfaces();
        } catch (const TestFailure&) {
        } catch (const TimeoutError& error) {
            bench->check(false, "time-out waiting for %s", error.what.c_str());
        } catch (const std::exception& error) {
            bench->check(false, "exception: %s", error.what());
        }
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
        bool ok = !bench->failed();
        std::printf("%s %s (%.1f us simulated, %.1f s)\n", ok ? "PASS" : "FAIL", test->name,
                    to_ns(bench->kernel.now()) / 1000.0, seconds);
        std::fflush(stdout);
        bench->kernel.finish();
        if (ok)
            ++passed;
        else
            ++failed;
    }
    if (selected.empty())
        ++failed;
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
