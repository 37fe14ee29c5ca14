#!/usr/bin/env python3
# ============================================================================
# aiger_induction.py : k-induction of an AIGER model, one assertion at a time
# ============================================================================
#
# Usage: aiger_induction.py MODEL.aag MODEL.map K WORKDIR JOBS SECONDS
#
# MODEL.aag is an ASCII AIGER file with bad-state outputs (the assertions)
# and invariant constraints (the assumptions), as Yosys's write_aiger
# -ascii writes it without -zinit; MODEL.map is its -vmap file. A wire
# named NAME_A or NAME_EN in the map (added by the caller for each
# assertion) names the bad-state output EN & !A as NAME.
#
# Each question is a CNF formula, solved by yices-sat with a limit of
# SECONDS, JOBS at a time:
#   frames     K + 1 frames from any state, the constraints in each and no
#              assertion failing in the first K: must be satisfiable (else
#              the constraints leave nothing to prove and every answer
#              below would be empty)
#   base       K frames from the initial state (latches with an initial
#              value take it, the others are free), the constraints in
#              each, some assertion failing: must be unsatisfiable
#   step j     K + 1 frames from any state, the constraints in each, no
#              assertion failing in the first K, assertion j failing in the
#              last: must be unsatisfiable for every j
# The assertions, all together, are then K-inductive: they hold in every
# state reachable under the constraints. One line per question goes to
# WORKDIR/results.tsv. Exit 0 when every answer is the one needed; 1 when
# an answer is the other one (then the induction proves nothing: a state
# breaks an assertion, or the constraints leave no step) or a tool cannot
# run; 2 when
# a question is undecided (time limit), since an undecided proof is not a
# pass. tests/mutants/test_aiger_induction.sh runs it on hand-written cases
# (tests/cases/induction/) that must pass and fail.

import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def read_aiger(path):
    with open(path) as handle:
        header = handle.readline().split()
        if header[0] != 'aag':
            raise SystemExit(f'{path}: not an ASCII AIGER file')
        fields = [int(x) for x in header[1:]] + [0] * 9
        _, inputs, latches, outputs, ands, bads, constraints, justice, fairness = fields[:9]
        if justice or fairness:
            raise SystemExit(f'{path}: justice or fairness properties are not handled')
        model = {
            'inputs': [int(handle.readline().split()[0]) for _ in range(inputs)],
            'latches': [],
            'bads': [],
            'constraints': [],
            'ands': [],
        }
        for _ in range(latches):
            parts = [int(x) for x in handle.readline().split()]
            init = parts[2] if len(parts) > 2 else 0
            model['latches'].append((parts[0], parts[1], init))
        for _ in range(outputs):
            handle.readline()
        model['bads'] = [int(handle.readline().split()[0]) for _ in range(bads)]
        model['constraints'] = [int(handle.readline().split()[0]) for _ in range(constraints)]
        for _ in range(ands):
            model['ands'].append(tuple(int(x) for x in handle.readline().split()))
    return model


def assertion_names(model, map_path):
    """Name each bad-state output from the NAME_A and NAME_EN wires."""
    literal = {}
    with open(map_path) as handle:
        for line in handle:
            parts = line.split()
            if parts and parts[0] == 'wire':
                literal[parts[3]] = int(parts[1])
    gates = {a: {b, c} for a, b, c in model['ands']}
    names = {}
    for wire, a in literal.items():
        if not wire.endswith('_A'):
            continue
        name = wire[:-2]
        enable = literal.get(name + '_EN')
        for index, bad in enumerate(model['bads']):
            if gates.get(bad) == {enable, a ^ 1} or (enable == 1 and bad == a ^ 1):
                names.setdefault(index, []).append(name)
    return {index: ','.join(sorted(n)) for index, n in names.items()}


class Unrolling:
    """Clauses of frames of the model, as Tseitin's encoding of the gates."""

    def __init__(self, model):
        self.model = model
        self.variables = 1
        self.clauses = [[1]]
        self.frames = []
        self.body = None

    def new(self):
        self.variables += 1
        return self.variables

    def lit(self, frame, literal):
        if literal < 2:
            return 1 if literal == 1 else -1
        variable = frame[literal >> 1]
        return -variable if literal & 1 else variable

    def frame(self, initial=False):
        frame = {}
        for literal in self.model['inputs']:
            frame[literal >> 1] = self.new()
        for latch, following, init in self.model['latches']:
            if self.frames:
                frame[latch >> 1] = self.lit(self.frames[-1], following)
            elif initial and init in (0, 1):
                frame[latch >> 1] = 1 if init == 1 else -1
            else:
                frame[latch >> 1] = self.new()
        for a, b, c in self.model['ands']:
            x = self.new()
            frame[a >> 1] = x
            lb = self.lit(frame, b)
            lc = self.lit(frame, c)
            self.clauses += [[-x, lb], [-x, lc], [x, -lb, -lc]]
        for constraint in self.model['constraints']:
            self.clauses.append([self.lit(frame, constraint)])
        self.frames.append(frame)
        return frame

    def text(self, extra):
        if self.body is None:
            self.body = ''.join(' '.join(map(str, c)) + ' 0\n' for c in self.clauses)
        header = f'p cnf {self.variables} {len(self.clauses) + len(extra)}\n'
        return header + self.body + ''.join(' '.join(map(str, c)) + ' 0\n' for c in extra)


def solve(text, path, seconds):
    with open(path, 'w') as handle:
        handle.write(text)
    try:
        run = subprocess.run(['timeout', str(seconds), 'yices-sat', path], capture_output=True, text=True)
    except OSError as error:
        return f'error: {error}'
    finally:
        os.remove(path)
    word = run.stdout.split('\n')[0].strip()
    if word in ('sat', 'unsat'):
        return word
    if run.returncode == 124:
        return 'undecided'
    return f'error: yices-sat exit {run.returncode} {run.stderr.strip()[:80]}'


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__ or 'usage: aiger_induction.py MODEL.aag MODEL.map K WORKDIR JOBS SECONDS')
    aag, map_path, depth, workdir, jobs, seconds = sys.argv[1:]
    depth, jobs, seconds = int(depth), int(jobs), int(seconds)
    if depth < 1 or jobs < 1 or seconds < 1:
        raise SystemExit('K, JOBS and SECONDS must be 1 or more (a time limit of 0 would be none)')
    os.makedirs(workdir, exist_ok=True)
    model = read_aiger(aag)
    names = assertion_names(model, map_path)
    bads = model['bads']
    if not bads:
        raise SystemExit('no assertions in the model')

    # Base: depth frames from the initial state, some assertion failing
    base = Unrolling(model)
    failing = []
    for _ in range(depth):
        frame = base.frame(initial=not base.frames)
        failing += [base.lit(frame, b) for b in bads]

    # Step: depth + 1 frames from any state, the first depth without a
    # failing assertion
    step = Unrolling(model)
    for _ in range(depth):
        frame = step.frame()
        step.clauses += [[-step.lit(frame, b)] for b in bads]
    last = step.frame()

    questions = [('frames', 'sat', step, [], '-'), ('base', 'unsat', base, [failing], '-')]
    for index, bad in enumerate(bads):
        questions.append((f'step {index}', 'unsat', step, [[step.lit(last, bad)]], names.get(index, '?')))
    step.text([])
    base.text([])

    def ask(question):
        label, needed, unrolling, extra, name = question
        path = os.path.join(workdir, label.replace(' ', '_') + '.cnf')
        answer = solve(unrolling.text(extra), path, seconds)
        return label, needed, answer, name

    results = []
    with ThreadPoolExecutor(jobs) as pool:
        for label, needed, answer, name in pool.map(ask, questions):
            verdict = 'PASS' if answer == needed else ('OPEN' if answer == 'undecided' else 'FAIL')
            results.append((verdict, label, answer, needed, name))
    with open(os.path.join(workdir, 'results.tsv'), 'w') as handle:
        for row in results:
            handle.write('\t'.join(row) + '\n')
    counts = {v: sum(1 for r in results if r[0] == v) for v in ('PASS', 'FAIL', 'OPEN')}
    for row in results:
        if row[0] != 'PASS':
            print('\t'.join(row))
    print(f'{depth}-induction of {len(bads)} assertions: {counts["PASS"]} answers as needed, '
          f'{counts["FAIL"]} not, {counts["OPEN"]} undecided in {seconds} s')
    if counts['FAIL']:
        sys.exit(1)
    if counts['OPEN']:
        sys.exit(2)


if __name__ == '__main__':
    main()
