# pktparse testbench against the RTL

`make pktparse-bench` builds `pktparse_tb` with Verilator 5.046 (`--binary --timing`, 3 jobs) from the files of the
bench entry in `designs/pktparse/design.json` and runs its twelve cases at the design's 5.0 ns. The reference model
in `designs/pktparse/tb/pktparse_model.sv` was written from the specification alone. The RTL was read only for its
port names and, for the planted faults below, for the lines they change.

## Results by RTL commit

| RTL | Cases passed | Failures |
|---|---|---|
| af75e3b | 12 of 12 | none |
| 205abba | 4 of 12 | one mismatch, below |
| 205abba with the two-line change below | 12 of 12 | none |
| 2cdaa5d, the two-line change committed | 12 of 12 | none |

The bench was updated between the first two rows for the specification's new register timing (writes take effect on
the edge after the one that takes them, and read data shows from the second edge). Every other check is unchanged.

## Mismatch on 205abba

In pass-through, when the output register holds a word that the sink does not take, the packet's last word goes into
the skid register. On the next edge `in_ready` is high while that word still waits there, and the next packet's first
word is taken. The specification says that `in_ready` is low while a word waits in the skid register, and that the
next packet's first word can be taken once the last word of the packet before it is in the output register. The
output data stay right. Lines of `+test=workload` (seed 1), `in` giving valid, ready, start, end and count, `out`
giving valid, ready, start, end and count:

```
10028000 in 10 012   out 11 000     last word of packet 30 offered
10033000 in 11 012   out 10 000     taken while the output register is held
10038000 in 11 100   out 11 000     packet 31 taken, packet 30's last word still in the skid register
BENCH FAIL packet 30: 1 words taken beyond the output register, in_ready 1 (at 10038000)
```

Every failing case fails only on this. With `+max_failures=100000` each case shows two messages and no other, both
from this cause: `words taken beyond the output register` and `packet N taken while 1 words of packet N-1 were not
yet in the output register`. Gating both `in_ready` and the collect take of `pktparse.sv` with
`!skid_valid`, in a copy outside the repository, makes all twelve cases pass. Gating `in_ready` alone is not enough,
because the collect phase takes `in_valid` whatever `in_ready` is, and the bench then fails on corrupted results in
seven cases.

## Planted faults

Each fault is one line changed in a copy of the RTL outside the repository, built with
`scripts/design_bench.py --replace`. The baseline is 205abba with the two-line change, on which every case passes.

| Fault | Line | Cases failed | First report |
|---|---|---|---|
| TTL check `< 2` made `< 1` | pktparse_walk.sv 414 | 8 of 12 | result word 0 errors 000 (expected 100) |
| priority encoder takes the last match | pktparse_classifier.sv 174 | 4 of 12 | class f (expected 0) |
| counters wrap instead of saturating | pktparse_regs.sv 87 | 5 of 12 | class 16 saturates: register 30 reads 00000001 |
| `cfg_ready` high before the first result word is in the output register | pktparse.sv 305 | 12 of 12 | packet 0 being parsed: cfg_ready 1 |
| no carry from a counter's lower half into its upper half | pktparse_regs.sv 89 | 2 of 12 | class 16 counts across a carry: register 30 reads 00010001 |

The last fault was planted after a coverage run showed the carry line unreached, and the bench then gained a count
across the carry of each counter kind. The first four faults on af75e3b, with the bench of commit 1d74dfc, failed 9, 4, 5 and 12 cases.

A run that compares no output word fails (`+test=workload +packets=0` ends with `no output word was compared` and
exit status 1), and the model's own hash check fails when one of the published hash vectors is changed by one bit.

## Sign-off checks of the bench

`signoff run signoff/pktparse.toml --only bench,coverage,mutants` (and `--only design,bench` alone on af75e3b) gave:

| Check | af75e3b, bench of 1d74dfc | 205abba with the two-line change, bench of 0c19bb7 |
|---|---|---|
| bench | pass, 15 of 15 items, 35 s with the build | pass, 15 of 15 items, 87 s with the build |
| coverage | pass, 3 items left in `uncovered.txt` | pass, 4 items left in `uncovered.txt` |
| mutants | pass, 4 survivors | pass, 1 survivor |

The items left uncovered are two `default:` arms of state machines, `if (hash_done) hash_ready <= 1'b1`, and on
205abba the carry into a counter's upper half, which the bench has reached since. The survivors were `result_index`
never reset (both), a held `icmp_type` bit while the transport header is short, `with_ports` stuck at 1 (zero ports
add nothing to a Toeplitz hash) and the hash's start condition.

## Compile time

The first form of the bench took 800 s to compile. Verilator inlines every task and function call, and the runs
called the register tasks and the frame builders at about 200 places, which made one coroutine of 86,000 lines of
C++. Register accesses and drains are now served by one process each and frames are built by methods of a class, and
the bench with the RTL compiles in 30 to 45 s. Methods of a class cannot drive the ports, because Verilator does not
propagate a class method's writes to module variables through continuous assignments, so the processes that drive
ports stay in the module.

## Not run

Gate-level simulation was not run, because no netlist of the current RTL was built in this worktree. The bench was
not run with Icarus Verilog.
