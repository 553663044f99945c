// Small CDCL solver for test generation

#pragma once

#include <algorithm>
#include <cstdint>
#include <vector>

namespace sat {

// Literal 2v is variable v true and 2v+1 is variable v false
inline int positive(int var) { return var * 2; }
inline int negative(int var) { return var * 2 + 1; }
inline int negate(int lit) { return lit ^ 1; }

enum Result { Unsat = 0, Sat = 1, Aborted = 2 };

class Solver {
public:
    void reset(int vars) {
        count_ = vars;
        arena_.clear();
        starts_.clear();
        sizes_.clear();
        watches_.assign(2 * vars, {});
        value_.assign(vars, -1);
        level_.assign(vars, 0);
        reason_.assign(vars, -1);
        activity_.assign(vars, 0.0);
        phase_.assign(vars, 1);
        seen_.assign(vars, 0);
        trail_.clear();
        limits_.clear();
        head_ = 0;
        increment_ = 1.0;
        empty_ = false;
        units_.clear();
        heap_.clear();
        where_.assign(vars, -1);
        conflicts_ = 0;
    }

    int vars() const { return count_; }

    void add(const std::vector<int>& clause) {
        if (empty_) return;
        if (clause.empty()) {
            empty_ = true;
            return;
        }
        if (clause.size() == 1) {
            units_.push_back(clause[0]);
            return;
        }
        int index = int(starts_.size());
        starts_.push_back(int(arena_.size()));
        sizes_.push_back(int(clause.size()));
        arena_.insert(arena_.end(), clause.begin(), clause.end());
        watches_[clause[0]].push_back(index);
        watches_[clause[1]].push_back(index);
    }

    // Value of a variable after Sat: 0, 1, or -1 when never assigned
    int value(int var) const { return value_[var]; }

    long conflicts() const { return conflicts_; }

    Result solve(long conflict_limit) {
        if (empty_) return Unsat;
        for (int var = 0; var < count_; ++var) insert(var);
        for (int lit : units_) {
            int current = literal_value(lit);
            if (current == 0) return Unsat;
            if (current < 0) assign(lit, -1);
        }
        if (propagate() >= 0) return Unsat;
        long restart_budget = 100;
        long restart_index = 1;
        long since_restart = 0;
        std::vector<int> learnt;
        while (true) {
            int conflict = propagate();
            if (conflict >= 0) {
                ++conflicts_;
                ++since_restart;
                if (limits_.empty()) return Unsat;
                if (conflicts_ > conflict_limit) return Aborted;
                int back = analyze(conflict, learnt);
                backtrack(back);
                if (learnt.size() == 1) {
                    assign(learnt[0], -1);
                } else {
                    int index = int(starts_.size());
                    starts_.push_back(int(arena_.size()));
                    sizes_.push_back(int(learnt.size()));
                    arena_.insert(arena_.end(), learnt.begin(), learnt.end());
                    watches_[learnt[0]].push_back(index);
                    watches_[learnt[1]].push_back(index);
                    assign(learnt[0], index);
                }
                increment_ *= 1.0 / 0.95;
                continue;
            }
            if (since_restart >= restart_budget) {
                since_restart = 0;
                restart_budget = 100 * luby(++restart_index);
                backtrack(0);
            }
            int var = pick();
            if (var < 0) return Sat;
            limits_.push_back(int(trail_.size()));
            assign(phase_[var] ? positive(var) : negative(var), -1);
        }
    }

private:
    int count_ = 0;
    std::vector<int> arena_, starts_, sizes_;
    std::vector<std::vector<int>> watches_;
    std::vector<int8_t> value_;
    std::vector<int> level_, reason_;
    std::vector<double> activity_;
    std::vector<int8_t> phase_, seen_;
    std::vector<int> trail_, limits_, units_;
    std::vector<int> heap_, where_, marked_;
    size_t head_ = 0;
    double increment_ = 1.0;
    bool empty_ = false;
    long conflicts_ = 0;

    int literal_value(int lit) const {
        int current = value_[lit >> 1];
        return current < 0 ? -1 : current ^ (lit & 1);
    }

    void assign(int lit, int reason) {
        int var = lit >> 1;
        value_[var] = int8_t(!(lit & 1));
        level_[var] = int(limits_.size());
        reason_[var] = reason;
        trail_.push_back(lit);
    }

    // Return the conflicting clause, or -1
    int propagate() {
        while (head_ < trail_.size()) {
            int falsified = negate(trail_[head_++]);
            std::vector<int>& list = watches_[falsified];
            size_t keep = 0;
            for (size_t position = 0; position < list.size(); ++position) {
                int index = list[position];
                int* lits = &arena_[starts_[index]];
                int size = sizes_[index];
                if (lits[0] == falsified) std::swap(lits[0], lits[1]);
                if (literal_value(lits[0]) == 1) {
                    list[keep++] = index;
                    continue;
                }
                bool moved = false;
                for (int other = 2; other < size; ++other) {
                    if (literal_value(lits[other]) != 0) {
                        std::swap(lits[1], lits[other]);
                        watches_[lits[1]].push_back(index);
                        moved = true;
                        break;
                    }
                }
                if (moved) continue;
                list[keep++] = index;
                if (literal_value(lits[0]) == 0) {
                    for (++position; position < list.size(); ++position) list[keep++] = list[position];
                    list.resize(keep);
                    return index;
                }
                assign(lits[0], index);
            }
            list.resize(keep);
        }
        return -1;
    }

    int analyze(int conflict, std::vector<int>& learnt) {
        learnt.assign(1, 0);
        int pending = 0;
        int lit = -1;
        size_t position = trail_.size();
        int current = int(limits_.size());
        do {
            const int* lits = &arena_[starts_[conflict]];
            int size = sizes_[conflict];
            for (int index = (lit < 0 ? 0 : 1); index < size; ++index) {
                int var = lits[index] >> 1;
                if (seen_[var] || level_[var] == 0) continue;
                seen_[var] = 1;
                bump(var);
                if (level_[var] >= current) {
                    ++pending;
                } else {
                    learnt.push_back(lits[index]);
                }
            }
            do {
                lit = trail_[--position];
            } while (!seen_[lit >> 1]);
            conflict = reason_[lit >> 1];
            seen_[lit >> 1] = 0;
            --pending;
            if (pending > 0 && conflict >= 0) {
                // The reason clause keeps its implied literal first
                int* reason = &arena_[starts_[conflict]];
                if (reason[0] != lit) {
                    for (int index = 1; index < sizes_[conflict]; ++index) {
                        if (reason[index] == lit) {
                            std::swap(reason[0], reason[index]);
                            break;
                        }
                    }
                }
            }
        } while (pending > 0);
        learnt[0] = negate(lit);

        // Drop literals implied by the rest of the clause
        marked_.assign(learnt.begin() + 1, learnt.end());
        size_t keep = 1;
        for (size_t index = 1; index < learnt.size(); ++index) {
            int var = learnt[index] >> 1;
            int reason = reason_[var];
            bool redundant = reason >= 0;
            if (redundant) {
                const int* lits = &arena_[starts_[reason]];
                for (int other = 0; other < sizes_[reason]; ++other) {
                    int other_var = lits[other] >> 1;
                    if (other_var != var && !seen_[other_var] && level_[other_var] > 0) {
                        redundant = false;
                        break;
                    }
                }
            }
            if (!redundant) learnt[keep++] = learnt[index];
        }
        learnt.resize(keep);
        for (int marked : marked_) seen_[marked >> 1] = 0;

        int back = 0;
        if (learnt.size() > 1) {
            size_t highest = 1;
            for (size_t index = 2; index < learnt.size(); ++index) {
                if (level_[learnt[index] >> 1] > level_[learnt[highest] >> 1]) highest = index;
            }
            std::swap(learnt[1], learnt[highest]);
            back = level_[learnt[1] >> 1];
        }
        return back;
    }

    void backtrack(int level) {
        if (int(limits_.size()) <= level) return;
        for (size_t position = trail_.size(); position > size_t(limits_[level]); --position) {
            int var = trail_[position - 1] >> 1;
            phase_[var] = value_[var];
            value_[var] = -1;
            reason_[var] = -1;
            insert(var);
        }
        trail_.resize(limits_[level]);
        limits_.resize(level);
        head_ = trail_.size();
    }

    int pick() {
        while (!heap_.empty()) {
            int var = pop();
            if (value_[var] < 0) return var;
        }
        return -1;
    }

    static long luby(long index) {
        long size = 1, sequence = 0;
        while (size < index + 1) {
            ++sequence;
            size = 2 * size + 1;
        }
        while (size - 1 != index) {
            size = (size - 1) >> 1;
            --sequence;
            index = index % size;
        }
        return 1L << sequence;
    }

    // Activity heap
    void bump(int var) {
        activity_[var] += increment_;
        if (activity_[var] > 1e100) {
            for (double& value : activity_) value *= 1e-100;
            increment_ *= 1e-100;
        }
        if (where_[var] >= 0) up(where_[var]);
    }

    void insert(int var) {
        if (where_[var] >= 0) return;
        where_[var] = int(heap_.size());
        heap_.push_back(var);
        up(where_[var]);
    }

    int pop() {
        int top = heap_[0];
        where_[top] = -1;
        int last = heap_.back();
        heap_.pop_back();
        if (!heap_.empty()) {
            heap_[0] = last;
            where_[last] = 0;
            down(0);
        }
        return top;
    }

    void up(int position) {
        int var = heap_[position];
        while (position > 0) {
            int parent = (position - 1) >> 1;
            if (activity_[heap_[parent]] >= activity_[var]) break;
            heap_[position] = heap_[parent];
            where_[heap_[position]] = position;
            position = parent;
        }
        heap_[position] = var;
        where_[var] = position;
    }

    void down(int position) {
        int var = heap_[position];
        int size = int(heap_.size());
        while (true) {
            int child = 2 * position + 1;
            if (child >= size) break;
            if (child + 1 < size && activity_[heap_[child + 1]] > activity_[heap_[child]]) ++child;
            if (activity_[heap_[child]] <= activity_[var]) break;
            heap_[position] = heap_[child];
            where_[heap_[position]] = position;
            position = child;
        }
        heap_[position] = var;
        where_[var] = position;
    }
};

}  // namespace sat
