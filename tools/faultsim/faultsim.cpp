// Stuck-at fault simulation and SAT test generation

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <mutex>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

#include "sat.hpp"

using Word = uint64_t;

namespace {

struct Error : std::runtime_error {
    using std::runtime_error::runtime_error;
};

double now() {
    using namespace std::chrono;
    return duration<double>(steady_clock::now().time_since_epoch()).count();
}

// Cell functions as truth tables, with their prime covers
struct Cube {
    uint8_t care;
    uint8_t value;
};

struct Function {
    int inputs = 0;
    Word table = 0;
    std::vector<Cube> on, off;
    const std::vector<Cube>* cover = nullptr;
    bool inverted = false;
};

bool implicant(const Function& function, Cube cube, bool polarity) {
    int rows = 1 << function.inputs;
    for (int row = 0; row < rows; ++row) {
        if ((row & cube.care) != cube.value) continue;
        if (bool(function.table >> row & 1) != polarity) return false;
    }
    return true;
}

std::vector<Cube> primes(const Function& function, bool polarity) {
    std::vector<Cube> found;
    int full = (1 << function.inputs) - 1;
    for (int care = 0; care <= full; ++care) {
        for (int value = care;; value = (value - 1) & care) {
            Cube cube{uint8_t(care), uint8_t(value)};
            if (implicant(function, cube, polarity)) {
                bool prime = true;
                for (int bit = 0; bit < function.inputs && prime; ++bit) {
                    if (!(care >> bit & 1)) continue;
                    Cube wider{uint8_t(care & ~(1 << bit)), uint8_t(value & ~(1 << bit))};
                    if (implicant(function, wider, polarity)) prime = false;
                }
                if (prime) found.push_back(cube);
            }
            if (value == 0) break;
        }
    }
    return found;
}

int literals(const std::vector<Cube>& cubes) {
    int count = 0;
    for (const Cube& cube : cubes) count += __builtin_popcount(cube.care) + 1;
    return count;
}

inline Word evaluate(const Function& function, const Word* in) {
    Word result = 0;
    for (const Cube& cube : *function.cover) {
        Word term = ~Word(0);
        for (int bit = 0; bit < function.inputs; ++bit) {
            if (!(cube.care >> bit & 1)) continue;
            term &= (cube.value >> bit & 1) ? in[bit] : ~in[bit];
        }
        result |= term;
    }
    return function.inverted ? ~result : result;
}

// Circuit
enum Kind : uint8_t { Input, Constant, Gate };

struct Node {
    Kind kind = Gate;
    bool defined = false;
    bool observed = false;
    int function = -1;
    int first = 0;
    int count = 0;
    int stem = -1;
    int level = 0;
    int weight = 0;
    int group = -1;
    int constant = 0;
};

struct Site {
    int node;
    int pin;  // input index, or -1 for the node's output
    std::string name;
};

enum Status : uint8_t { Untested, Detected, Chain, Tied, Blocked, Redundant, Aborted };
const char* status_names[] = {"untested", "detected", "chain", "tied", "blocked", "redundant", "aborted"};

struct Circuit {
    std::string design;
    std::vector<Node> nodes;
    std::vector<int> driver, edge_site;
    std::vector<std::string> edge_name;
    std::vector<int> fanout_first, fanout_node, fanout_pin;
    std::vector<Function> functions;
    std::vector<int> order;
    std::vector<int> inputs;
    std::vector<Site> sites;
    std::vector<std::string> groups;
    std::vector<std::vector<std::pair<int, int>>> group_members;
    int levels = 0;
};

int function_of(Circuit& circuit, std::map<std::pair<int, Word>, int>& known, int inputs, Word table) {
    auto key = std::make_pair(inputs, table);
    auto found = known.find(key);
    if (found != known.end()) return found->second;
    Function function;
    function.inputs = inputs;
    function.table = table;
    function.on = primes(function, true);
    function.off = primes(function, false);
    int index = int(circuit.functions.size());
    circuit.functions.push_back(function);
    known[key] = index;
    return index;
}

Circuit read_circuit(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw Error("cannot open " + path);
    Circuit circuit;
    std::string line, word;
    std::getline(file, line);
    std::istringstream header(line);
    int version = 0;
    size_t count = 0;
    header >> word >> version >> circuit.design >> count;
    if (word != "faultsim" || version != 1 || count == 0) throw Error(path + " is no circuit model");
    circuit.nodes.resize(count);
    std::map<std::pair<int, Word>, int> known;
    std::vector<std::pair<std::string, std::string>> chains;
    std::map<std::string, int> group_index;
    int number = 1;
    auto bad = [&](const std::string& why) {
        return Error(path + ":" + std::to_string(number) + ": " + why);
    };
    while (std::getline(file, line)) {
        ++number;
        std::istringstream fields(line);
        std::string kind, site;
        fields >> kind;
        if (kind.empty()) continue;
        if (kind == "chain") {
            std::string values;
            fields >> site >> values;
            chains.emplace_back(site, values);
            continue;
        }
        size_t index;
        fields >> index;
        if (!fields || index >= count) throw bad("bad node number");
        Node& node = circuit.nodes[index];
        if (node.defined) throw bad("node " + std::to_string(index) + " defined twice");
        node.defined = true;
        node.first = int(circuit.driver.size());
        if (kind == "input") {
            std::string mode;
            fields >> site >> mode;
            node.kind = Input;
            if (mode.size() > 1 && mode[0] == 'w') {
                node.weight = std::stoi(mode.substr(1));
            } else if (mode.size() > 1 && mode[0] == 's') {
                size_t colon = mode.find(':');
                if (colon == std::string::npos) throw bad("bad select " + mode);
                std::string name = mode.substr(1, colon - 1);
                if (!group_index.count(name)) {
                    group_index[name] = int(circuit.groups.size());
                    circuit.groups.push_back(name);
                    circuit.group_members.emplace_back();
                }
                node.group = group_index[name];
                circuit.group_members[node.group].emplace_back(int(index), std::stoi(mode.substr(colon + 1)));
            } else {
                throw bad("bad input mode " + mode);
            }
        } else if (kind == "const") {
            fields >> node.constant >> site;
            node.kind = Constant;
        } else if (kind == "gate") {
            std::string table;
            int observed;
            fields >> node.count >> table >> site >> observed;
            if (node.count < 1 || node.count > 6) throw bad("gate with " + std::to_string(node.count) + " inputs");
            node.kind = Gate;
            node.observed = observed != 0;
            Word value = std::stoull(table, nullptr, 16);
            node.function = function_of(circuit, known, node.count, value);
            for (int pin = 0; pin < node.count; ++pin) {
                size_t from;
                std::string name;
                fields >> from >> name;
                if (!fields || from >= count) throw bad("bad input of node " + std::to_string(index));
                circuit.driver.push_back(int(from));
                circuit.edge_name.push_back(name == "-" ? std::string() : name);
            }
        } else {
            throw bad("unknown line " + kind);
        }
        if (!fields) throw bad("short line");
        if (site != "-") {
            node.stem = int(circuit.sites.size());
            circuit.sites.push_back({int(index), -1, site});
        }
    }
    for (size_t index = 0; index < count; ++index) {
        if (!circuit.nodes[index].defined) throw Error(path + ": node " + std::to_string(index) + " is never defined");
        if (circuit.nodes[index].kind == Input) circuit.inputs.push_back(int(index));
    }

    // Choose the shorter cover of each function for simulation
    for (Function& function : circuit.functions) {
        bool use_off = literals(function.off) < literals(function.on);
        function.cover = use_off ? &function.off : &function.on;
        function.inverted = use_off;
    }

    // Build fanouts and a topological order
    std::vector<int> fanouts(count, 0);
    for (int from : circuit.driver) ++fanouts[from];
    circuit.fanout_first.assign(count + 1, 0);
    for (size_t index = 0; index < count; ++index) circuit.fanout_first[index + 1] = circuit.fanout_first[index] + fanouts[index];
    circuit.fanout_node.resize(circuit.driver.size());
    circuit.fanout_pin.resize(circuit.driver.size());
    std::vector<int> fill(circuit.fanout_first.begin(), circuit.fanout_first.end() - 1);
    std::vector<int> waiting(count, 0);
    for (size_t index = 0; index < count; ++index) {
        const Node& node = circuit.nodes[index];
        waiting[index] = node.kind == Gate ? node.count : 0;
        for (int pin = 0; pin < node.count; ++pin) {
            int from = circuit.driver[node.first + pin];
            circuit.fanout_node[fill[from]] = int(index);
            circuit.fanout_pin[fill[from]++] = pin;
        }
    }
    std::vector<int> ready;
    for (size_t index = 0; index < count; ++index) {
        if (waiting[index] == 0) ready.push_back(int(index));
    }
    while (!ready.empty()) {
        int index = ready.back();
        ready.pop_back();
        circuit.order.push_back(index);
        Node& node = circuit.nodes[index];
        for (int pin = 0; pin < node.count; ++pin) {
            node.level = std::max(node.level, circuit.nodes[circuit.driver[node.first + pin]].level + 1);
        }
        circuit.levels = std::max(circuit.levels, node.level + 1);
        for (int edge = circuit.fanout_first[index]; edge < circuit.fanout_first[index + 1]; ++edge) {
            if (--waiting[circuit.fanout_node[edge]] == 0) ready.push_back(circuit.fanout_node[edge]);
        }
    }
    if (circuit.order.size() != count) {
        for (size_t index = 0; index < count; ++index) {
            if (waiting[index] > 0 && circuit.nodes[index].stem >= 0) {
                throw Error("combinational loop through " + circuit.sites[circuit.nodes[index].stem].name);
            }
        }
        throw Error("combinational loop in the model");
    }
    std::sort(circuit.order.begin(), circuit.order.end(),
              [&](int a, int b) { return circuit.nodes[a].level < circuit.nodes[b].level; });

    // Give each pin its own site where the driver fans out to more than one pin
    circuit.edge_site.assign(circuit.driver.size(), -1);
    std::vector<int> pins(count, 0);
    for (size_t edge = 0; edge < circuit.driver.size(); ++edge) {
        if (!circuit.edge_name[edge].empty()) ++pins[circuit.driver[edge]];
    }
    for (size_t index = 0; index < count; ++index) {
        const Node& node = circuit.nodes[index];
        for (int pin = 0; pin < node.count; ++pin) {
            int edge = node.first + pin;
            if (circuit.edge_name[edge].empty()) continue;
            int from = circuit.driver[edge];
            if (circuit.nodes[from].stem >= 0 && pins[from] == 1) {
                circuit.edge_site[edge] = circuit.nodes[from].stem;
            } else {
                circuit.edge_site[edge] = int(circuit.sites.size());
                circuit.sites.push_back({int(index), pin, circuit.edge_name[edge]});
            }
        }
    }
    return circuit;
}

struct Faults {
    std::vector<int> parent;
    std::vector<Status> status;
    std::vector<uint8_t> chain;
    std::vector<int> representatives;
    std::vector<int> members;
};

int root_of(std::vector<int>& parent, int fault) {
    while (parent[fault] != fault) {
        parent[fault] = parent[parent[fault]];
        fault = parent[fault];
    }
    return fault;
}

// Simulation scratch of one thread
struct Simulator {
    const Circuit* circuit;
    const std::vector<Word>* good;
    std::vector<Word> faulty;
    std::vector<uint32_t> stamp, queued;
    uint32_t current = 0;
    std::vector<std::vector<int>> buckets;

    explicit Simulator(const Circuit& c) : circuit(&c) {
        faulty.assign(c.nodes.size(), 0);
        stamp.assign(c.nodes.size(), 0);
        queued.assign(c.nodes.size(), 0);
        buckets.resize(c.levels + 1);
    }

    Word value(int node) const { return stamp[node] == current ? faulty[node] : (*good)[node]; }

    Word eval(int index, int forced_pin, Word forced) const {
        const Node& node = circuit->nodes[index];
        Word in[6];
        for (int pin = 0; pin < node.count; ++pin) {
            in[pin] = pin == forced_pin ? forced : value(circuit->driver[node.first + pin]);
        }
        return evaluate(circuit->functions[node.function], in);
    }

    // Return the patterns that detect a fault, as a bit mask
    Word detect(int fault) {
        const Site& site = circuit->sites[fault >> 1];
        Word stuck = (fault & 1) ? ~Word(0) : 0;
        ++current;
        int start = site.node;
        Word changed;
        if (site.pin < 0) {
            changed = (*good)[start] ^ stuck;
            if (!changed) return 0;
            faulty[start] = stuck;
        } else {
            int from = circuit->driver[circuit->nodes[start].first + site.pin];
            if (!((*good)[from] ^ stuck)) return 0;
            Word result = eval(start, site.pin, stuck);
            changed = result ^ (*good)[start];
            if (!changed) return 0;
            faulty[start] = result;
        }
        stamp[start] = current;
        if (circuit->nodes[start].observed) return changed;
        int low = circuit->levels, high = 0;
        auto push_fanouts = [&](int index) {
            for (int edge = circuit->fanout_first[index]; edge < circuit->fanout_first[index + 1]; ++edge) {
                int next = circuit->fanout_node[edge];
                if (queued[next] == current) continue;
                queued[next] = current;
                int level = circuit->nodes[next].level;
                buckets[level].push_back(next);
                low = std::min(low, level);
                high = std::max(high, level);
            }
        };
        push_fanouts(start);
        Word detected = 0;
        for (int level = low; level <= high; ++level) {
            std::vector<int>& bucket = buckets[level];
            for (size_t position = 0; position < bucket.size(); ++position) {
                int index = bucket[position];
                if (detected) continue;
                Word result = eval(index, -1, 0);
                Word difference = result ^ (*good)[index];
                if (!difference) continue;
                faulty[index] = result;
                stamp[index] = current;
                if (circuit->nodes[index].observed) {
                    detected = difference;
                    continue;
                }
                push_fanouts(index);
            }
            bucket.clear();
        }
        return detected;
    }
};

void simulate_good(const Circuit& circuit, const std::vector<Word>& stimulus, std::vector<Word>& good) {
    good.assign(circuit.nodes.size(), 0);
    for (size_t position = 0; position < circuit.inputs.size(); ++position) good[circuit.inputs[position]] = stimulus[position];
    for (int index : circuit.order) {
        const Node& node = circuit.nodes[index];
        if (node.kind == Constant) {
            good[index] = node.constant ? ~Word(0) : 0;
        } else if (node.kind == Gate) {
            Word in[6];
            for (int pin = 0; pin < node.count; ++pin) in[pin] = good[circuit.driver[node.first + pin]];
            good[index] = evaluate(circuit.functions[node.function], in);
        }
    }
}

struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ULL + 1) {}
    uint64_t next() {
        state ^= state >> 12;
        state ^= state << 25;
        state ^= state >> 27;
        return state * 0x2545F4914F6CDD1DULL;
    }
};

// Fill one pattern word per input, honouring weights and capture selects
void random_stimulus(const Circuit& circuit, Random& random, std::vector<Word>& stimulus) {
    stimulus.assign(circuit.inputs.size(), 0);
    std::vector<int> position_of(circuit.nodes.size(), -1);
    for (size_t position = 0; position < circuit.inputs.size(); ++position) {
        int index = circuit.inputs[position];
        const Node& node = circuit.nodes[index];
        position_of[index] = int(position);
        if (node.group >= 0) continue;
        if (node.weight == 0) {
            stimulus[position] = random.next();
        } else {
            Word rare = ~Word(0);
            for (int draw = 0; draw < node.weight; ++draw) rare &= random.next();
            stimulus[position] = ~rare;
        }
    }
    for (const auto& members : circuit.group_members) {
        long total = 0;
        for (const auto& member : members) total += member.second;
        for (int bit = 0; bit < 64; ++bit) {
            long pick = long(random.next() % uint64_t(total));
            for (const auto& member : members) {
                if (pick < member.second) {
                    stimulus[position_of[member.first]] |= Word(1) << bit;
                    break;
                }
                pick -= member.second;
            }
        }
    }
}

// Three-valued constant propagation: 0, 1, or 2 for free
std::vector<int8_t> constants(const Circuit& circuit) {
    std::vector<int8_t> value(circuit.nodes.size(), 2);
    for (int index : circuit.order) {
        const Node& node = circuit.nodes[index];
        if (node.kind == Constant) {
            value[index] = int8_t(node.constant);
        } else if (node.kind == Gate) {
            const Function& function = circuit.functions[node.function];
            int care = 0, known = 0;
            for (int pin = 0; pin < node.count; ++pin) {
                int8_t in = value[circuit.driver[node.first + pin]];
                if (in != 2) {
                    care |= 1 << pin;
                    known |= in << pin;
                }
            }
            bool seen[2] = {false, false};
            for (int row = 0; row < (1 << node.count); ++row) {
                if ((row & care) == known) seen[function.table >> row & 1] = true;
            }
            value[index] = seen[0] && seen[1] ? 2 : int8_t(seen[1]);
        }
    }
    return value;
}

// Whether a pin can change a node's output while its other inputs keep their constants
bool sensitive(const Circuit& circuit, const std::vector<int8_t>& value, int index, int target) {
    const Node& node = circuit.nodes[index];
    const Function& function = circuit.functions[node.function];
    int care = 0, known = 0;
    for (int pin = 0; pin < node.count; ++pin) {
        int8_t in = value[circuit.driver[node.first + pin]];
        if (pin != target && in != 2) {
            care |= 1 << pin;
            known |= in << pin;
        }
    }
    for (int row = 0; row < (1 << node.count); ++row) {
        if ((row & care) != known || (row >> target & 1)) continue;
        if ((function.table >> row & 1) != (function.table >> (row | 1 << target) & 1)) return true;
    }
    return false;
}

struct Options {
    std::string circuit, out;
    int threads = 2;
    uint64_t seed = 1;
    long conflicts = 20000;
    int stall = 32;
    int random_limit = 4096;
    int dump_unsat = 0;
};

// Test generation for one fault on a copy of its cones
struct Generator {
    const Circuit* circuit;
    sat::Solver solver;
    std::vector<uint32_t> cone_stamp, input_stamp;
    std::vector<int> good_var, faulty_var;
    uint32_t current = 0;
    std::vector<int> cone, support, stack, clause;
    std::vector<std::vector<int>> clauses;

    explicit Generator(const Circuit& c) : circuit(&c) {
        cone_stamp.assign(c.nodes.size(), 0);
        input_stamp.assign(c.nodes.size(), 0);
        good_var.assign(c.nodes.size(), -1);
        faulty_var.assign(c.nodes.size(), -1);
    }

    void add(std::vector<int> lits) {
        clauses.push_back(std::move(lits));
    }

    void encode(int index, int output, const std::vector<int>& in) {
        const Node& node = circuit->nodes[index];
        const Function& function = circuit->functions[node.function];
        for (int polarity = 0; polarity < 2; ++polarity) {
            for (const Cube& cube : polarity ? function.on : function.off) {
                clause.clear();
                for (int pin = 0; pin < node.count; ++pin) {
                    if (cube.care >> pin & 1) clause.push_back((cube.value >> pin & 1) ? sat::negate(in[pin]) : in[pin]);
                }
                clause.push_back(polarity ? output : sat::negate(output));
                add(clause);
            }
        }
    }

    // Solve, and on success fill pattern with the input values that the solver chose (-1 where free)
    sat::Result run(int fault, long limit, std::vector<int8_t>& pattern, const char* dump) {
        const Circuit& c = *circuit;
        const Site& site = c.sites[fault >> 1];
        int stuck = fault & 1;
        ++current;
        cone.clear();
        support.clear();
        clauses.clear();

        // Collect the fault's output cone and the input cone of every node in it
        cone.push_back(site.node);
        cone_stamp[site.node] = current;
        for (size_t position = 0; position < cone.size(); ++position) {
            int index = cone[position];
            for (int edge = c.fanout_first[index]; edge < c.fanout_first[index + 1]; ++edge) {
                int next = c.fanout_node[edge];
                if (cone_stamp[next] != current) {
                    cone_stamp[next] = current;
                    cone.push_back(next);
                }
            }
        }
        stack.assign(cone.begin(), cone.end());
        for (int index : cone) input_stamp[index] = current;
        while (!stack.empty()) {
            int index = stack.back();
            stack.pop_back();
            support.push_back(index);
            const Node& node = c.nodes[index];
            for (int pin = 0; pin < node.count; ++pin) {
                int from = c.driver[node.first + pin];
                if (input_stamp[from] != current) {
                    input_stamp[from] = current;
                    stack.push_back(from);
                }
            }
        }

        // Number the variables: the constant true, the good copy and the faulty copy of the cone
        int vars = 1;
        const int truth = sat::positive(0);
        add({truth});
        for (int index : support) good_var[index] = vars++;
        for (int index : cone) faulty_var[index] = vars++;
        std::vector<int> in;
        for (int index : support) {
            const Node& node = c.nodes[index];
            int output = sat::positive(good_var[index]);
            if (node.kind == Constant) {
                add({node.constant ? output : sat::negate(output)});
            } else if (node.kind == Gate) {
                in.resize(node.count);
                for (int pin = 0; pin < node.count; ++pin) in[pin] = sat::positive(good_var[c.driver[node.first + pin]]);
                encode(index, output, in);
            }
        }
        std::vector<int> differences;
        for (int index : cone) {
            const Node& node = c.nodes[index];
            int output = sat::positive(faulty_var[index]);
            if (index == site.node && site.pin < 0) {
                add({stuck ? output : sat::negate(output)});
            } else if (node.kind == Gate) {
                in.resize(node.count);
                for (int pin = 0; pin < node.count; ++pin) {
                    int from = c.driver[node.first + pin];
                    if (index == site.node && pin == site.pin) {
                        in[pin] = stuck ? truth : sat::negate(truth);
                    } else {
                        in[pin] = sat::positive(cone_stamp[from] == current ? faulty_var[from] : good_var[from]);
                    }
                }
                encode(index, output, in);
            }
            if (node.observed) {
                int difference = sat::positive(vars++);
                int good = sat::positive(good_var[index]);
                add({sat::negate(difference), good, output});
                add({sat::negate(difference), sat::negate(good), sat::negate(output)});
                differences.push_back(difference);
            }
        }
        if (differences.empty()) return sat::Unsat;
        add(differences);

        // Excite the fault
        int excited = site.pin < 0 ? site.node : c.driver[c.nodes[site.node].first + site.pin];
        add({stuck ? sat::negative(good_var[excited]) : sat::positive(good_var[excited])});

        // Pulse at most one clock
        for (const auto& members : c.group_members) {
            for (size_t first = 0; first < members.size(); ++first) {
                for (size_t second = first + 1; second < members.size(); ++second) {
                    int a = members[first].first, b = members[second].first;
                    if (input_stamp[a] == current && input_stamp[b] == current) {
                        add({sat::negative(good_var[a]), sat::negative(good_var[b])});
                    }
                }
            }
        }

        solver.reset(vars);
        for (const auto& lits : clauses) solver.add(lits);
        sat::Result result = solver.solve(limit);
        if (result == sat::Unsat && dump) {
            std::ofstream out(dump);
            out << "p cnf " << vars << " " << clauses.size() << "\n";
            for (const auto& lits : clauses) {
                for (int lit : lits) out << ((lit & 1) ? -(lit >> 1) - 1 : (lit >> 1) + 1) << " ";
                out << "0\n";
            }
        }
        if (result != sat::Sat) return result;
        pattern.assign(c.inputs.size(), -1);
        for (size_t position = 0; position < c.inputs.size(); ++position) {
            int index = c.inputs[position];
            if (input_stamp[index] == current) pattern[position] = int8_t(solver.value(good_var[index]) == 1);
        }
        return sat::Sat;
    }
};

// Complete a partial pattern at random and place it in one bit of the stimulus words
void place_pattern(const Circuit& circuit, const std::vector<int8_t>& pattern, Random& random,
                   std::vector<Word>& stimulus, int bit) {
    std::vector<int8_t> value(pattern);
    std::vector<int> position_of(circuit.nodes.size(), -1);
    for (size_t position = 0; position < circuit.inputs.size(); ++position) position_of[circuit.inputs[position]] = int(position);
    for (size_t position = 0; position < circuit.inputs.size(); ++position) {
        const Node& node = circuit.nodes[circuit.inputs[position]];
        if (value[position] >= 0 || node.group >= 0) continue;
        bool one = node.weight == 0 ? (random.next() & 1) : (random.next() % (uint64_t(1) << node.weight)) != 0;
        value[position] = int8_t(one);
    }
    for (const auto& members : circuit.group_members) {
        bool taken = false;
        for (const auto& member : members) taken |= value[position_of[member.first]] == 1;
        for (const auto& member : members) {
            int8_t& entry = value[position_of[member.first]];
            if (entry < 0) {
                entry = int8_t(!taken && (random.next() % members.size()) == 0);
                taken |= entry == 1;
            }
        }
    }
    for (size_t position = 0; position < circuit.inputs.size(); ++position) {
        Word mask = Word(1) << bit;
        stimulus[position] = value[position] ? (stimulus[position] | mask) : (stimulus[position] & ~mask);
    }
}

void usage() {
    std::fprintf(stderr,
                 "usage: faultsim --circuit FILE --out DIR [--threads N] [--seed N] [--conflicts N]\n"
                 "                [--stall N] [--random-limit N] [--dump-unsat N]\n");
    std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int index = 1; index < argc; ++index) {
        std::string name = argv[index];
        if (index + 1 >= argc) usage();
        std::string value = argv[++index];
        if (name == "--circuit") options.circuit = value;
        else if (name == "--out") options.out = value;
        else if (name == "--threads") options.threads = std::max(1, std::stoi(value));
        else if (name == "--seed") options.seed = std::stoull(value);
        else if (name == "--conflicts") options.conflicts = std::stol(value);
        else if (name == "--stall") options.stall = std::stoi(value);
        else if (name == "--random-limit") options.random_limit = std::stoi(value);
        else if (name == "--dump-unsat") options.dump_unsat = std::stoi(value);
        else usage();
    }
    if (options.circuit.empty() || options.out.empty()) usage();

    try {
        double started = now();
        Circuit circuit = read_circuit(options.circuit);
        std::printf("faultsim: %zu nodes, %zu inputs, %d levels, %zu fault sites, read in %.1f s\n",
                    circuit.nodes.size(), circuit.inputs.size(), circuit.levels, circuit.sites.size(), now() - started);
        std::fflush(stdout);

        // Collapse equivalent faults: a pin value that forces the output equals the output stuck there
        size_t total = circuit.sites.size() * 2;
        Faults faults;
        faults.parent.resize(total);
        for (size_t fault = 0; fault < total; ++fault) faults.parent[fault] = int(fault);
        for (int index : circuit.order) {
            const Node& node = circuit.nodes[index];
            if (node.kind != Gate || node.stem < 0) continue;
            const Function& function = circuit.functions[node.function];
            for (int pin = 0; pin < node.count; ++pin) {
                int site = circuit.edge_site[node.first + pin];
                if (site < 0) continue;
                for (int stuck = 0; stuck < 2; ++stuck) {
                    bool seen[2] = {false, false};
                    for (int row = 0; row < (1 << node.count); ++row) {
                        if ((row >> pin & 1) == stuck) seen[function.table >> row & 1] = true;
                    }
                    if (seen[0] != seen[1]) {
                        int output = 2 * node.stem + (seen[1] ? 1 : 0);
                        int a = root_of(faults.parent, 2 * site + stuck), b = root_of(faults.parent, output);
                        if (a != b) faults.parent[a] = b;
                    }
                }
            }
        }
        faults.status.assign(total, Untested);
        faults.chain.assign(total, 0);
        for (size_t fault = 0; fault < total; ++fault) {
            if (root_of(faults.parent, int(fault)) == int(fault)) faults.representatives.push_back(int(fault));
        }
        faults.members.assign(total, 0);
        for (size_t fault = 0; fault < total; ++fault) ++faults.members[root_of(faults.parent, int(fault))];

        // Mark the faults that the chain test finds, from the model's chain lines
        {
            std::unordered_map<std::string, int> by_name;
            for (size_t site = 0; site < circuit.sites.size(); ++site) by_name[circuit.sites[site].name] = int(site);
            std::ifstream file(options.circuit);
            std::string line;
            size_t marked = 0, unmatched = 0;
            while (std::getline(file, line)) {
                if (line.compare(0, 6, "chain ") != 0) continue;
                std::istringstream fields(line.substr(6));
                std::string name, values;
                fields >> name >> values;
                auto found = by_name.find(name);
                if (found == by_name.end()) {
                    ++unmatched;
                    continue;
                }
                for (char value : values) {
                    int fault = 2 * found->second + (value == '1');
                    faults.chain[root_of(faults.parent, fault)] = 1;
                    ++marked;
                }
            }
            std::printf("faultsim: %zu faults on the scan paths, %zu chain pins share their driver's site\n", marked, unmatched);
        }

        // Classify tied and blocked faults from the constants
        std::vector<int8_t> value = constants(circuit);
        std::vector<uint8_t> node_observable(circuit.nodes.size(), 0), edge_observable(circuit.driver.size(), 0);
        for (auto position = circuit.order.rbegin(); position != circuit.order.rend(); ++position) {
            int index = *position;
            bool observable = circuit.nodes[index].observed;
            for (int edge = circuit.fanout_first[index]; edge < circuit.fanout_first[index + 1]; ++edge) {
                int next = circuit.fanout_node[edge];
                int pin = circuit.fanout_pin[edge];
                bool through = node_observable[next] && sensitive(circuit, value, next, pin);
                edge_observable[circuit.nodes[next].first + pin] = through;
                observable |= through;
            }
            node_observable[index] = observable;
        }
        for (size_t site = 0; site < circuit.sites.size(); ++site) {
            const Site& where = circuit.sites[site];
            int from = where.pin < 0 ? where.node : circuit.driver[circuit.nodes[where.node].first + where.pin];
            bool observable = where.pin < 0 ? node_observable[where.node]
                                            : edge_observable[circuit.nodes[where.node].first + where.pin];
            for (int stuck = 0; stuck < 2; ++stuck) {
                int root = root_of(faults.parent, int(2 * site + stuck));
                if (value[from] == stuck) {
                    faults.status[root] = Tied;
                } else if (!observable && faults.status[root] != Tied) {
                    faults.status[root] = Blocked;
                }
            }
        }
        std::vector<int> targets;
        for (int fault : faults.representatives) {
            if ((faults.status[fault] == Tied || faults.status[fault] == Blocked) && faults.chain[fault]) faults.status[fault] = Chain;
            if (faults.status[fault] == Untested) targets.push_back(fault);
        }
        std::printf("faultsim: %zu faults, %zu collapsed, %zu to target after tied and blocked ones\n",
                    total, faults.representatives.size(), targets.size());
        std::fflush(stdout);

        // Random patterns, 64 at a time, with fault dropping
        double phase = now();
        Random random(options.seed);
        std::vector<Word> stimulus, good;
        std::vector<Simulator> simulators;
        for (int thread = 0; thread < options.threads; ++thread) simulators.emplace_back(circuit);
        long random_patterns = 0, kept_patterns = 0;
        auto simulate_batch = [&](std::vector<int>& list, Word valid) -> long {
            simulate_good(circuit, stimulus, good);
            std::vector<Word> firsts(options.threads, 0);
            std::vector<std::thread> workers;
            std::vector<std::vector<int>> detected(options.threads);
            for (int thread = 0; thread < options.threads; ++thread) {
                workers.emplace_back([&, thread]() {
                    Simulator& simulator = simulators[thread];
                    simulator.good = &good;
                    for (size_t position = thread; position < list.size(); position += options.threads) {
                        Word mask = simulator.detect(list[position]) & valid;
                        if (mask) {
                            detected[thread].push_back(list[position]);
                            firsts[thread] |= mask & (~mask + 1);
                        }
                    }
                });
            }
            for (auto& worker : workers) worker.join();
            long count = 0;
            Word first = 0;
            for (int thread = 0; thread < options.threads; ++thread) {
                for (int fault : detected[thread]) faults.status[fault] = Detected;
                count += long(detected[thread].size());
                first |= firsts[thread];
            }
            kept_patterns += __builtin_popcountll(first);
            list.erase(std::remove_if(list.begin(), list.end(), [&](int fault) { return faults.status[fault] != Untested; }),
                       list.end());
            return count;
        };
        // Stop once a run of batches each detects fewer than one in 2,000 of the faults left, since the
        // solver settles the rest faster than more random patterns do
        int quiet = 0;
        long random_detected = 0;
        for (int batch = 0; batch < options.random_limit && !targets.empty(); ++batch) {
            random_stimulus(circuit, random, stimulus);
            long found = simulate_batch(targets, ~Word(0));
            random_detected += found;
            random_patterns += 64;
            quiet = found * 2000 < long(targets.size()) + found ? quiet + 1 : 0;
            if ((batch + 1) % 64 == 0) {
                std::printf("faultsim: %ld random patterns, %ld detected, %zu left\n", random_patterns, random_detected,
                            targets.size());
                std::fflush(stdout);
            }
            if (quiet >= options.stall) break;
        }
        double random_time = now() - phase;
        std::printf("faultsim: random phase %ld patterns (%ld kept), %ld detected, %zu left, %.1f s\n", random_patterns,
                    kept_patterns, random_detected, targets.size(), random_time);
        std::fflush(stdout);

        // SAT test generation for the remaining faults
        phase = now();
        std::vector<Generator> generators;
        for (int thread = 0; thread < options.threads; ++thread) generators.emplace_back(circuit);
        long sat_patterns = 0, sat_calls = 0, sat_detected = 0, dumped = 0;
        std::atomic<long> failures{0};
        std::mutex lock;
        std::string failure;
        std::vector<int> queue(targets);
        size_t next = 0;
        std::vector<Random> randoms;
        for (int thread = 0; thread < options.threads; ++thread) randoms.emplace_back(options.seed * 977 + thread + 7);
        int chunk = 32;
        long next_report = 2048;
        while (next < queue.size()) {
            std::vector<std::vector<int>> shares(options.threads);
            int taken = 0;
            while (next < queue.size() && taken < chunk * options.threads) {
                int fault = queue[next++];
                if (faults.status[fault] != Untested) continue;
                shares[taken % options.threads].push_back(fault);
                ++taken;
            }
            std::vector<std::vector<std::vector<int8_t>>> found(options.threads);
            std::vector<std::vector<std::pair<int, Status>>> results(options.threads);
            std::vector<long> calls(options.threads, 0);
            std::vector<std::thread> workers;
            for (int thread = 0; thread < options.threads; ++thread) {
                workers.emplace_back([&, thread]() {
                    Generator& generator = generators[thread];
                    Simulator& simulator = simulators[thread];
                    std::vector<int8_t> pattern;
                    std::vector<Word> single(circuit.inputs.size()), values;
                    std::vector<uint8_t> done(shares[thread].size(), 0);
                    for (size_t position = 0; position < shares[thread].size(); ++position) {
                        if (done[position]) continue;
                        int fault = shares[thread][position];
                        std::string dump;
                        {
                            std::lock_guard<std::mutex> guard(lock);
                            if (dumped < options.dump_unsat) {
                                dump = options.out + "/unsat_" + std::to_string(fault) + ".cnf";
                                ++dumped;
                            }
                        }
                        ++calls[thread];
                        sat::Result result = generator.run(fault, options.conflicts, pattern, dump.empty() ? nullptr : dump.c_str());
                        if (result != sat::Unsat && !dump.empty()) {
                            std::lock_guard<std::mutex> guard(lock);
                            --dumped;
                        }
                        if (result == sat::Unsat) {
                            results[thread].emplace_back(fault, Redundant);
                            continue;
                        }
                        if (result == sat::Aborted) {
                            results[thread].emplace_back(fault, Aborted);
                            continue;
                        }

                        // Check the pattern by simulation, then drop the other faults of this share that it detects
                        place_pattern(circuit, pattern, randoms[thread], single, 0);
                        for (Word& word : single) word = (word & 1) ? ~Word(0) : 0;
                        simulate_good(circuit, single, values);
                        simulator.good = &values;
                        if (!simulator.detect(fault)) {
                            std::lock_guard<std::mutex> guard(lock);
                            failure = circuit.sites[fault >> 1].name;
                            ++failures;
                            continue;
                        }
                        results[thread].emplace_back(fault, Detected);
                        found[thread].push_back(pattern);
                        for (size_t other = position + 1; other < shares[thread].size(); ++other) {
                            if (!done[other] && simulator.detect(shares[thread][other])) {
                                done[other] = 1;
                                results[thread].emplace_back(shares[thread][other], Detected);
                            }
                        }
                    }
                });
            }
            for (auto& worker : workers) worker.join();
            if (failures) throw Error("a SAT pattern does not detect its fault in simulation: " + failure);
            std::vector<std::vector<int8_t>> patterns;
            for (int thread = 0; thread < options.threads; ++thread) {
                for (auto& entry : results[thread]) {
                    faults.status[entry.first] = entry.second;
                    if (entry.second == Detected) ++sat_detected;
                }
                for (auto& pattern : found[thread]) patterns.push_back(pattern);
                sat_calls += calls[thread];
            }
            sat_patterns += long(patterns.size());

            // Simulate the new patterns against every fault still untested
            for (size_t start = 0; start < patterns.size(); start += 64) {
                stimulus.assign(circuit.inputs.size(), 0);
                size_t end = std::min(patterns.size(), start + 64);
                for (size_t position = start; position < end; ++position) {
                    place_pattern(circuit, patterns[position], randoms[0], stimulus, int(position - start));
                }
                Word valid = end - start == 64 ? ~Word(0) : (Word(1) << (end - start)) - 1;
                std::vector<int> open;
                for (size_t position = next; position < queue.size(); ++position) {
                    if (faults.status[queue[position]] == Untested) open.push_back(queue[position]);
                }
                long before = kept_patterns;
                sat_detected += simulate_batch(open, valid);
                kept_patterns = before;
            }
            if (sat_calls >= next_report || next >= queue.size()) {
                next_report = sat_calls + 2048;
                std::printf("faultsim: SAT %zu of %zu targets, %ld calls, %ld patterns, %.1f s\n", next, queue.size(),
                            sat_calls, sat_patterns, now() - phase);
                std::fflush(stdout);
            }
        }
        double sat_time = now() - phase;

        // Count the classes
        long count[7] = {0, 0, 0, 0, 0, 0, 0};
        for (int fault : faults.representatives) {
            if (faults.status[fault] == Untested) faults.status[fault] = Aborted;
            if ((faults.status[fault] == Redundant || faults.status[fault] == Aborted) && faults.chain[fault]) {
                faults.status[fault] = Chain;
            }
            ++count[faults.status[fault]];
        }
        long collapsed = long(faults.representatives.size());
        long untestable = count[Tied] + count[Blocked] + count[Redundant];
        double coverage = 100.0 * double(count[Detected]) / double(collapsed);
        double with_chain = 100.0 * double(count[Detected] + count[Chain]) / double(collapsed);
        double test_coverage = 100.0 * double(count[Detected] + count[Chain]) / double(collapsed - untestable);
        double elapsed = now() - started;

        // Write the lists and the summary
        std::vector<std::ofstream> lists(7);
        for (int status = 1; status < 7; ++status) {
            lists[status].open(options.out + "/" + status_names[status] + ".txt");
            if (!lists[status]) throw Error("cannot write " + options.out + "/" + status_names[status] + ".txt");
        }
        std::ofstream all(options.out + "/faults.txt");
        for (int fault : faults.representatives) {
            const std::string& name = circuit.sites[fault >> 1].name;
            const char* stuck = (fault & 1) ? "sa1" : "sa0";
            lists[faults.status[fault]] << name << " " << stuck << " " << faults.members[fault] << "\n";
            all << name << " " << stuck << " " << status_names[faults.status[fault]] << " " << faults.members[fault] << "\n";
        }
        std::ofstream equivalent(options.out + "/equivalent.txt");
        for (size_t fault = 0; fault < total; ++fault) {
            int root = root_of(faults.parent, int(fault));
            if (root == int(fault)) continue;
            equivalent << circuit.sites[fault >> 1].name << ((fault & 1) ? " sa1 " : " sa0 ")
                       << circuit.sites[root >> 1].name << ((root & 1) ? " sa1\n" : " sa0\n");
        }
        std::ofstream summary(options.out + "/summary.txt");
        summary << "design " << circuit.design << "\n"
                << "faults " << total << "\n"
                << "collapsed " << collapsed << "\n";
        for (int status = 1; status < 7; ++status) summary << status_names[status] << " " << count[status] << "\n";
        char line[160];
        std::snprintf(line, sizeof line, "coverage %.2f\ncoverage_with_chain %.2f\ntest_coverage %.2f\n", coverage,
                      with_chain, test_coverage);
        summary << line << "untestable " << untestable << "\n"
                << "random_patterns " << random_patterns << "\n"
                << "kept_random_patterns " << kept_patterns << "\n"
                << "sat_patterns " << sat_patterns << "\n"
                << "sat_calls " << sat_calls << "\n"
                << "conflict_limit " << options.conflicts << "\n"
                << "threads " << options.threads << "\n"
                << "seed " << options.seed << "\n";
        std::snprintf(line, sizeof line, "random_seconds %.1f\nsat_seconds %.1f\nseconds %.1f\n", random_time, sat_time,
                      elapsed);
        summary << line;
        summary.close();
        if (!summary) throw Error("cannot write the summary");

        std::printf("faultsim: SAT phase %ld calls, %ld patterns, %ld detected, %.1f s\n", sat_calls, sat_patterns,
                    sat_detected, sat_time);
        std::printf("faultsim: %zu faults, %ld collapsed\n", total, collapsed);
        std::printf("faultsim:   detected in capture  %8ld\n", count[Detected]);
        std::printf("faultsim:   detected by chain    %8ld\n", count[Chain]);
        std::printf("faultsim:   tied                 %8ld\n", count[Tied]);
        std::printf("faultsim:   blocked              %8ld\n", count[Blocked]);
        std::printf("faultsim:   redundant            %8ld\n", count[Redundant]);
        std::printf("faultsim:   aborted              %8ld\n", count[Aborted]);
        std::printf("faultsim: coverage %.2f%% (%.2f%% with the chain test), test coverage %.2f%%, %.1f s\n", coverage,
                    with_chain, test_coverage, elapsed);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "faultsim: FAIL %s\n", error.what());
        return 1;
    }
    return 0;
}
