// Testbench assembly and test runner
#pragma once

#include <cstdarg>
#include <cstdint>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "bridge.h"
#include "kernel.h"
#include "rgmii.h"
#include "sdram.h"

struct BenchOptions {
    double oscillator_ppm = 0.0;
    double bridge_ppm = -35.0;
    double client_ppm[4] = {+100.0, -100.0, +42.0, -67.0};
    double venue_ppm[4] = {-88.0, +77.0, -23.0, +95.0};
    double feed_ppm = +55.0;
    double wander_ppm = 0.0;             // added sinusoidal drift, keeps the total within 100 ppm
    double wander_period_us = 50.0;
    const char* coverage_file = nullptr;
};

struct TestFailure {
    std::string what;
};

class Bench {
public:
    explicit Bench(const BenchOptions& options = BenchOptions());

    Kernel kernel;
    std::unique_ptr<RgmiiPhy> client[4];
    std::unique_ptr<RgmiiPhy> venue[4];
    std::unique_ptr<RgmiiPhy> feed;
    std::unique_ptr<BridgeHost> host;
    std::unique_ptr<Clock> oscillator;
    std::unique_ptr<SdramModel> sdram;

    void start_clocks();
    RgmiiPhy& port(int index);           // 0-3 client, 4-7 venue, 8 feed
    void set_reference_glitch(int pll, bool glitch);   // PLL A 0, B 1, C 2

    // Failure bookkeeping: a check records and goes on, fail() stops the test
    void check(bool condition, const char* format, ...);
    [[noreturn]] void fail(const char* format, ...);
    void note(const char* format, ...);
    std::vector<std::string> failures;
    bool failed() const { return !failures.empty(); }
    void check_interfaces();             // protocol and timing checks of every pin model
};

std::string format_text(const char* format, va_list arguments);
std::string hex_bytes(const std::vector<uint8_t>& bytes, size_t from, size_t count);

// Test registry
struct TestCase {
    const char* name;
    const char* group;                   // "short" or "long"
    std::function<void(Bench&)> body;
    std::function<BenchOptions()> options;
};

std::vector<TestCase>& test_registry();
struct TestRegistration {
    TestRegistration(const char* name, const char* group, std::function<void(Bench&)> body,
                     std::function<BenchOptions()> options = nullptr);
};

int run_tests(int argc, char** argv);
