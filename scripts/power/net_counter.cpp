// Toggle count and high time of every sampled net, up to the end of the power window
#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <iterator>
#include <string>
#include <unordered_map>
#include <vector>

#include "svdpi.h"
#include "verilated.h"

namespace {

struct Word {
    bool seen = false;
    uint64_t settled = 0;
    uint64_t latest = 0;
    uint64_t stamp = 0;
    uint64_t toggles[64] = {};
    uint64_t high[64] = {};
    uint64_t rise[64] = {};
};

struct Instance {
    std::string name;
    int level;
    std::vector<Word> words;
};

std::unordered_map<svScope, Instance*> instances;
std::vector<Instance*> order;

std::string plusarg(const char* name) {
    const std::string match = Verilated::commandArgsPlusMatch(name);
    const size_t equals = match.find('=');
    return equals == std::string::npos ? "" : match.substr(equals + 1);
}

double ticks_per_ns() {
    return std::pow(10.0, -9 - Verilated::threadContextp()->timeprecision());
}

uint64_t window_end() {
    static const uint64_t end = [] {
        const std::string text = plusarg("power_to_ns=");
        return text.empty() ? UINT64_MAX : static_cast<uint64_t>(std::llround(std::atof(text.c_str()) * ticks_per_ns()));
    }();
    return end;
}

// The latest value of a word took effect at its stamp. Changes within one time step
// count once, so that zero-delay settling makes no toggles.
void settle(Word& word) {
    for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
        const int bit = __builtin_ctzll(changed);
        word.toggles[bit]++;
        if (word.settled >> bit & 1) {
            word.high[bit] += word.stamp - word.rise[bit];
        } else {
            word.rise[bit] = word.stamp;
        }
    }
    word.settled = word.latest;
}

}  // namespace

extern "C" void power_sample(int level, int index, unsigned long long value) {
    const svScope scope = svGetScope();
    Instance*& instance = instances[scope];
    if (!instance) {
        instance = new Instance{svGetNameFromScope(scope), level, {}};
        order.push_back(instance);
    }
    if (instance->words.size() <= static_cast<size_t>(index)) instance->words.resize(index + 1);
    Word& word = instance->words[index];

    const uint64_t now = Verilated::threadContextp()->time();
    if (now > window_end()) return;
    if (!word.seen || now == 0) {
        word.seen = true;
        word.settled = word.latest = value;
        word.stamp = now;
        std::fill(std::begin(word.rise), std::end(word.rise), now);
        return;
    }
    if (now != word.stamp) settle(word);
    word.latest = value;
    word.stamp = now;
}

extern "C" void power_write() {
    const std::string file = plusarg("power_counts=");
    FILE* out = std::fopen(file.empty() ? "counts.tsv" : file.c_str(), "w");
    if (!out) {
        std::fprintf(stderr, "power_write: cannot open %s\n", file.c_str());
        return;
    }
    const uint64_t now = Verilated::threadContextp()->time();
    const uint64_t end = std::min(now, window_end());
    const double scale = ticks_per_ns();
    std::fprintf(out, "window_ns %.3f\n", end / scale);

    for (Instance* instance : order) {
        // Scope names run from the bench down; the table keeps the part below the design.
        std::string name = instance->name;
        const std::string design = "lamoille_bc_tb.dut";
        const size_t start = name.find(design);
        name = start == std::string::npos ? name : name.substr(start + design.size());
        if (!name.empty() && name[0] == '.') name.erase(0, 1);
        for (char& letter : name) {
            if (letter == '.') letter = '/';
        }
        for (size_t index = 0; index < instance->words.size(); index++) {
            Word& word = instance->words[index];
            if (!word.seen) continue;
            settle(word);
            for (int bit = 0; bit < 64; bit++) {
                uint64_t high = word.high[bit];
                if (word.settled >> bit & 1) high += end - word.rise[bit];
                std::fprintf(out, "%s\t%d\t%zu\t%" PRIu64 "\t%.3f\n", name.c_str(), instance->level, index * 64 + bit,
                             word.toggles[bit], high / scale);
            }
        }
    }
    std::fclose(out);
}
