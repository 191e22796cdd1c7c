#include <cctype>
#include <cerrno>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

static void fail(const std::string& message) {
    std::printf("FAIL vcd activity: %s\n", message.c_str());
    std::exit(1);
}

struct Window {
    std::string out;
    double from_ns, to_ns, w0, w1;
    std::vector<int64_t> toggles;
    std::vector<double> high, unknown;
};

int main(int argc, char** argv) {
    if (argc < 6 || (argc - 3) % 3 != 0)
        fail("usage: vcd_activity VCD SCOPE OUT.tsv FROM_NS TO_NS [OUT.tsv FROM_NS TO_NS ...]");
    const std::string vcd = argv[1], scope = argv[2];
    std::vector<Window> windows;
    for (int a = 3; a < argc; a += 3) {
        Window w;
        w.out = argv[a];
        w.from_ns = std::atof(argv[a + 1]);
        w.to_ns = std::atof(argv[a + 2]);
        if (!(w.to_ns > w.from_ns)) fail("window " + std::string(argv[a + 1]) + " to " + argv[a + 2] + " ns is empty");
        windows.push_back(w);
    }
    FILE* in = std::fopen(vcd.c_str(), "r");
    if (!in) fail(vcd + ": " + std::strerror(errno));
    static char buffer[1 << 22];
    std::setvbuf(in, nullptr, _IOFBF, 1 << 24);

    // HEADER
    std::vector<std::string> wanted;
    {
        std::stringstream parts(scope);
        std::string part;
        while (std::getline(parts, part, '.')) wanted.push_back(part);
    }
    std::vector<std::string> path, item, names;
    std::unordered_map<std::string, int> scalar;                      // id -> slot
    std::unordered_map<std::string, std::pair<int, int>> vector;      // id -> first slot, width
    std::vector<std::pair<std::string, int>> shared;                  // alias bit -> slot
    double unit_ns = -1;
    bool ended = false;
    std::string word;
    while (!ended && std::fgets(buffer, sizeof buffer, in)) {
        std::stringstream words(buffer);
        while (words >> word) {
            if (word == "$enddefinitions") { ended = true; break; }
            if (word != "$end") { item.push_back(word); continue; }
            if (item.empty()) continue;
            const std::string kind = item[0];
            if (kind == "$timescale") {
                std::string text;
                for (size_t k = 1; k < item.size(); k++) text += item[k];
                size_t digits = 0;
                while (digits < text.size() && (std::isdigit(text[digits]) || text[digits] == '.')) digits++;
                const double number = digits ? std::atof(text.substr(0, digits).c_str()) : 1.0;
                const std::string unit = text.substr(digits);
                const double scale = unit == "s" ? 1e9 : unit == "ms" ? 1e6 : unit == "us" ? 1e3 : unit == "ns" ? 1.0
                                   : unit == "ps" ? 1e-3 : unit == "fs" ? 1e-6 : -1;
                if (scale < 0) fail("timescale " + text + " not understood");
                unit_ns = number * scale;
            } else if (kind == "$scope" && item.size() >= 3) {
                path.push_back(item[2]);
            } else if (kind == "$upscope") {
                if (!path.empty()) path.pop_back();
            } else if (kind == "$var" && item.size() >= 5 && path == wanted) {
                const int width = std::atoi(item[2].c_str());
                const std::string code = item[3];
                std::string name = item[4];
                if (!name.empty() && name[0] == '\\') name = name.substr(1);   // an escaped identifier
                std::vector<std::string> bits;
                if (width == 1) {
                    bits.push_back(name);
                } else {
                    if (item.size() < 6) fail("vector " + name + " has no range");
                    int left, right;
                    if (std::sscanf(item[5].c_str(), "[%d:%d]", &left, &right) != 2) fail("vector " + name + ": range " + item[5]);
                    const int step = left >= right ? -1 : 1;
                    for (int k = left;; k += step) {
                        bits.push_back(name + "[" + std::to_string(k) + "]");
                        if (k == right) break;
                    }
                    if ((int)bits.size() != width) fail("vector " + name + ": width against range " + item[5]);
                }
                // A second name of the same id (a port and its net) shares its values.
                if (scalar.count(code) || vector.count(code)) {
                    const int first = scalar.count(code) ? scalar[code] : vector[code].first;
                    for (size_t k = 0; k < bits.size(); k++) shared.push_back({bits[k], first + (int)k});
                } else {
                    const int first = names.size();
                    for (auto& bit : bits) names.push_back(bit);
                    if (width == 1) scalar[code] = first; else vector[code] = {first, width};
                }
            }
            item.clear();
        }
    }
    if (!ended) fail("the VCD ends before $enddefinitions");
    if (unit_ns <= 0) fail("the VCD gives no $timescale");
    if (names.empty()) fail("no net of scope " + scope + " in " + vcd);

    // VALUES
    const size_t count = names.size();
    double last_end = 0;
    for (auto& w : windows) {
        w.w0 = w.from_ns / unit_ns;
        w.w1 = w.to_ns / unit_ns;
        w.toggles.assign(count, 0);
        w.high.assign(count, 0.0);
        w.unknown.assign(count, 0.0);
        if (w.w1 > last_end) last_end = w.w1;
    }
    std::vector<char> settled(count, 'x'), known(count, 'x'), latest(count, 'x');
    std::vector<int64_t> stamp(count, -1), since(count, -1);

    auto span = [&](size_t i, char value, double from, double to) {
        for (auto& w : windows) {
            const double lo = from > w.w0 ? from : w.w0, hi = to < w.w1 ? to : w.w1;
            if (hi <= lo) continue;
            if (value == '1') w.high[i] += hi - lo;
            else if (value != '0') w.unknown[i] += hi - lo;
        }
    };
    auto settle = [&](size_t i) {
        const char now = latest[i], old = settled[i];
        if (now == old) return;
        const int64_t t = stamp[i];
        if (since[i] >= 0) span(i, old, since[i], t);
        if (now == '0' || now == '1') {
            if (known[i] != 'x' && known[i] != now)
                for (auto& w : windows)
                    if (t > w.w0 && t <= w.w1) w.toggles[i]++;
            known[i] = now;
        }
        settled[i] = now;
        since[i] = t;
    };
    auto change = [&](size_t i, char value, int64_t t) {
        if (value == latest[i]) return;
        if (stamp[i] >= 0 && stamp[i] != t) settle(i);
        latest[i] = value;
        stamp[i] = t;
    };
    auto level = [](char c) -> char { return c == '0' ? '0' : c == '1' ? '1' : 'x'; };

    int64_t now = -1, first_time = -1, last_time = -1, lines = 0;
    while (std::fgets(buffer, sizeof buffer, in)) {
        lines++;
        char* line = buffer;
        size_t length = std::strlen(line);
        while (length && (line[length - 1] == '\n' || line[length - 1] == '\r' || line[length - 1] == ' ')) line[--length] = 0;
        if (!length) continue;
        const char head = line[0];
        if (head == '#') {
            now = std::strtoll(line + 1, nullptr, 10);
            if (first_time < 0) first_time = now;
            last_time = now;
            if (now > last_end) break;
        } else if (head == '0' || head == '1' || head == 'x' || head == 'X' || head == 'z' || head == 'Z') {
            auto found = scalar.find(std::string(line + 1, length - 1));
            if (found != scalar.end() && now >= 0) change(found->second, level(head), now);
        } else if (head == 'b' || head == 'B') {
            char* space = std::strchr(line, ' ');
            if (!space || now < 0) continue;
            const std::string digits(line + 1, space - line - 1), code(space + 1);
            auto vec = vector.find(code);
            if (vec != vector.end()) {
                const int first = vec->second.first, width = vec->second.second;
                std::string bits = digits;
                if ((int)bits.size() < width) {
                    const char pad = (bits[0] == '0' || bits[0] == '1') ? '0' : bits[0];
                    bits = std::string(width - bits.size(), pad) + bits;
                }
                bits = bits.substr(bits.size() - width);
                for (int k = 0; k < width; k++) change(first + k, level(bits[k]), now);
            } else {
                auto one = scalar.find(code);
                if (one != scalar.end()) change(one->second, level(digits.back()), now);
            }
        }
        // $dumpvars, $dumpoff, $end and comments carry no value of their own.
    }
    std::fclose(in);
    if (first_time < 0) fail("the VCD holds no value change");

    for (auto& w : windows) {
        if (first_time > w.w0) {
            char text[200];
            std::snprintf(text, sizeof text, "the dump starts at %.3f ns, after the window's start at %.3f ns", first_time * unit_ns, w.from_ns);
            fail(text);
        }
    }
    // Values standing at the last change run to the end of each window; the dumping side says in its
    // log how long it ran.
    for (size_t i = 0; i < count; i++) {
        if (stamp[i] >= 0) settle(i);
        if (since[i] < 0) {
            for (auto& w : windows) w.unknown[i] += w.w1 - w.w0;
            continue;
        }
        span(i, settled[i], since[i], last_end);
    }
    for (auto& w : windows) {
        const double length = w.w1 - w.w0;
        size_t always_unknown = 0;
        int64_t total = 0;
        for (size_t i = 0; i < count; i++) {
            always_unknown += w.unknown[i] >= length;
            total += w.toggles[i];
        }
        FILE* out = std::fopen(w.out.c_str(), "w");
        if (!out) fail(w.out + ": " + std::strerror(errno));
        std::fprintf(out, "# vcd %s\n# scope %s\n# window_ns %.3f %.3f\n", vcd.c_str(), scope.c_str(), w.from_ns, w.to_ns);
        std::fprintf(out, "# dump_ns %.3f %.3f\n", first_time * unit_ns, last_time * unit_ns);
        std::fprintf(out, "# nets %zu unknown_throughout %zu lines %lld\n", count + shared.size(), always_unknown, (long long)lines);
        auto row = [&](const std::string& name, size_t i) {
            std::fprintf(out, "%s\t%lld\t%.4f\t%.4f\n", name.c_str(), (long long)w.toggles[i], w.high[i] * unit_ns, w.unknown[i] * unit_ns);
        };
        for (size_t i = 0; i < count; i++) row(names[i], i);
        for (auto& alias : shared) row(alias.first, alias.second);
        if (std::fclose(out) != 0) fail(w.out + ": not written");
        std::printf("VCD ACTIVITY %s: %zu nets over %.3f to %.3f ns, %lld toggles, %zu unknown throughout\n",
                    w.out.c_str(), count + shared.size(), w.from_ns, w.to_ns, (long long)total, always_unknown);
    }
    return 0;
}
