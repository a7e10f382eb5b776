// Scan shift driver for the Verilated pianette netlist
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

#include "Vpianette.h"
#include "verilated.h"

int main(int argc, char** argv) {
    if (argc != 5) {
        std::fprintf(stderr, "usage: %s STIMULUS RESPONSE INITIAL SEED\n", argv[0]);
        return 2;
    }

    // Stimulus: cycle count, then one scan_in value per cycle
    std::FILE* in = std::fopen(argv[1], "r");
    if (!in) {
        std::fprintf(stderr, "cannot read %s\n", argv[1]);
        return 2;
    }
    int cycles = 0;
    if (std::fscanf(in, "%d", &cycles) != 1 || cycles <= 0) {
        std::fprintf(stderr, "bad stimulus header in %s\n", argv[1]);
        return 2;
    }
    std::vector<unsigned> scan_in(cycles);
    for (int cycle = 0; cycle < cycles; cycle++) {
        if (std::fscanf(in, "%x", &scan_in[cycle]) != 1) {
            std::fprintf(stderr, "stimulus ends at cycle %d\n", cycle);
            return 2;
        }
    }
    std::fclose(in);

    // Initial state: 0 all zeros, 1 all ones, 2 random
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(std::atoi(argv[3]));
    context->randSeed(std::atoi(argv[4]));
    auto top = std::make_unique<Vpianette>(context.get());

    // Shift mode, resets released, functional inputs low
    top->test_mode = 1;
    top->scan_en = 1;
    top->rst_n = 1;
    top->reg_rst_n = 1;
    top->reg_clk = 0;
    top->clk = 0;
    top->scan_in = 0;
    top->det_valid = 0;
    top->det_data = 0;
    top->det_last = 0;
    top->det_null = 0;
    top->obj_ready = 0;
    top->reg_req = 0;
    top->reg_we = 0;
    top->reg_addr = 0;
    top->reg_wdata = 0;
    top->eval();

    // scan_out is strobed with clk low, before the rising edge that shifts
    std::vector<unsigned> scan_out(cycles);
    for (int cycle = 0; cycle < cycles; cycle++) {
        top->scan_in = scan_in[cycle];
        top->clk = 0;
        top->eval();
        scan_out[cycle] = top->scan_out;
        top->clk = 1;
        top->eval();
    }
    top->final();

    std::FILE* out = std::fopen(argv[2], "w");
    if (!out) {
        std::fprintf(stderr, "cannot write %s\n", argv[2]);
        return 2;
    }
    for (int cycle = 0; cycle < cycles; cycle++) std::fprintf(out, "%02x\n", scan_out[cycle]);
    std::fclose(out);
    return 0;
}
