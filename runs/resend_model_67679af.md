# Resend table model

`make model` and `make model-plant` at commit 67679af, rumur v2025.02.02,
gcc `-std=c11 -O2 -mcx16`, two verifier threads, on the shared 15-core
machine. Both targets passed, in 9 min 10 s and 5 min 5 s.

```
check: resend_table: no error, 4698278 states, 14499567 rules, 28 s
check: resend_table_port_resets_2: no error, 19945758 states, 70312211 rules, 130 s
check: resend_table_sources_4_entries_3_commands_5_resends_1: no error, 8785906 states, 24564427 rules, 72 s
model: every run passes
```

The other four runs of `make model` gave the state counts of the protocol
models page (history crossing 1,568,688, with the reset command 2,648,534,
lane pipeline 3,986,276 and 2,680,092).

## Cutting the model down

The first version had a budget of its own for each reset from the port
(core, rx, tx and the board reset, one each). It passed 44 million states
without finishing in 300 s. The four budgets now share one, so a run has
one reset from the port of any kind besides the resets that a RESET
command asks for. The run with two such resets is the second run.

| Budget | States | Time |
|---|---|---|
| one of each reset from the port, 4 commands, 2 resends | over 44,000,000 | time-out at 300 s |
| the same with 3 commands | 8,951,122 | 60 s |
| no reset from the port, 4 commands | 375,263 | 2 s |
| one reset from the port (run 1) | 4,698,278 | 22 s |
| two resets from the port (run 2) | 19,945,758 | 121 s |

The last two lines are from single runs before `make model`, which took 28
and 130 s for the same counts.

## Planted switches

```
check: resend_table_no_keep_at_last_word: error: assertion: a response cut by a core reset leaves an entry, 700 states
check: resend_table_no_resend_keeps_age: error: assertion: a new source replaces an entry that is not the least recently written, 205416 states
check: resend_table_no_table_outlives_core_reset: error: assertion: more sources kept than entries, 824 states
check: resend_table_no_keep_before_reset_write: error: assertion: a command whose answer is kept runs again, 11442 states
check: resend_table_no_board_reset_clears: error: assertion: a resend is answered from an entry that holds no kept response, 15007 states
check: resend_table_no_valid_for_resend: error: assertion: a resend is answered from an entry that holds no kept response, 6177 states
model-plant: every planted bug is caught
```

In the single run before, `TABLE_OUTLIVES_CORE_RESET` failed on "a command
whose answer is kept runs again" at 13,313 states, after a core reset from
the port. In this run the RESET of core cleared the table with its own
write and two new sources filled both entries. Both are the same fault.

The deadlock check was seen failing once on a copy of the model whose
packer never signals `done`: "deadlock, 515 states". That copy is not
committed.

## Probes

Copies of the model with one assertion added showed that each of these is
reached, so the checks above do not pass for want of the case: a resend of
a RESET of core and of a RESET of tx answered from the copy, a replacement
of the least recently written source, a held slot at an rx reset, a
response cut by a core reset, a response to a host's previous number while
it waits for the next, a closing response committed at a core reset, a
board reset while an entry is valid, a resend answered after its host had
its answer, and a command run again after its host had its answer. The
last is the first weakness on the protocol models page.

## Not checked

No counterexample was found, so no testbench case was added. The two
weaknesses on the protocol models page are not tested at the top level. A
RESET with both rx and tx, short payloads, ARP requests and response
lengths are outside the model, as the page lists.
