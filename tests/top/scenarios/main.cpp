// Gateway testbench entry
#include "../harness/bench.h"

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    return run_tests(argc, argv);
}
