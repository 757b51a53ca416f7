#!/usr/bin/env python3
import argparse
import csv
import pathlib
import shutil
import subprocess
import sys

# Hand mutants of the lines that the B0 patches change. Each entry names a text of the patched
# file, its kind (an expression, or statements of a procedure), and its mutants. A mutant that no
# run can catch carries the reason, and fails the target if a run catches it all the same.
FORWARD_TERMS = "x_acquire && !input_idle && t_release && input_line_in_stage && (tag_buffer_count == '0)"
HOLD_TERMS = ("(input_idle || g_hold[0].hazard_hold || (x_acquire && ((tag_buffer_count != '0) || t_tag_writer))) &&\n"
              "                      !follows_release")

SITES = [
    ("bank_pipe.sv", "expr", FORWARD_TERMS, [
        ("any_lookup", "!input_idle && t_release && input_line_in_stage && (tag_buffer_count == '0)"),
        ("idle_input", "x_acquire && t_release && input_line_in_stage && (tag_buffer_count == '0)"),
        ("behind_any_change", "x_acquire && !input_idle && t_valid && input_line_in_stage && (tag_buffer_count == '0)"),
        ("set_compare", "x_acquire && !input_idle && t_release && same_set[0] && (tag_buffer_count == '0)"),
        ("buffer_ignored", "x_acquire && !input_idle && t_release && input_line_in_stage"),
        ("never", "1'b0"),
    ]),
    ("bank_pipe.sv", "expr", HOLD_TERMS, [
        ("hazard_kept", "(input_idle || g_hold[0].hazard_hold || "
                        "(x_acquire && ((tag_buffer_count != '0) || t_tag_writer) && !follows_release))"),
        ("buffer_hold_kept", "(input_idle || (g_hold[0].hazard_hold && !follows_release) || "
                             "(x_acquire && ((tag_buffer_count != '0) || t_tag_writer)))"),
    ]),
    ("bank_pipe.sv", "stmt", "assign stage_acquire = t_acquire && !t_held_only;", [
        ("stage_any", "assign stage_acquire = t_valid;"),
        ("stage_none", "assign stage_acquire = 1'b0;"),
        ("stage_trial", "assign stage_acquire = t_acquire;"),
    ]),
    ("bank_tags.sv", "expr", "acquire && buffer_valid[0] && !buffer_data[0][TAG_BITS]", [
        ("forward_any_lookup", "buffer_valid[0] && !buffer_data[0][TAG_BITS]"),
        ("forward_empty_entry", "acquire && !buffer_data[0][TAG_BITS]"),
        ("forward_locked_entry", "acquire && buffer_valid[0] && buffer_data[0][TAG_BITS]"),
        ("forward_entry_1", "acquire && buffer_valid[1] && !buffer_data[1][TAG_BITS]"),
    ]),
    ("bank_tags.sv", "expr", "(!buffer_valid[0] || drain[0] || forward)", [
        ("insert_entry_1", "(!buffer_valid[0] || drain[0])"),
    ]),
    ("bank_tags.sv", "expr", "!((b == 1) && forward)", [
        ("entry_1_kept", "1'b1", "entry 1 is empty under a forward, since the buffer was empty when the "
                                 "acquire left stage X and only the release has written it since"),
        ("entry_0_cleared", "!((b == 0) && forward)"),
    ]),
    ("bank_tags.sv", "stmt", "if (forward) begin\n      hit_locked = 1'b0;\n    end", [
        ("lock_bit_read", "hit_locked = hit_locked;", "an acquire takes the forward only behind a release of its line "
                                                        "that wrote the free tag, and the tag bypass gave it that same "
                                                        "entry, so the lock bit it reads is already clear"),
    ]),
    ("reg_file.sv", "expr", "access && write && (word == ERR_WORD) && wdata_refused", [
        ("clear_any_err_write", "access && write && (word == ERR_WORD)"),
        ("clear_any_word", "access && write && wdata_refused"),
        ("clear_on_read", "access && (word == ERR_WORD) && wdata_refused"),
    ]),
    ("reg_file.sv", "stmt", "refused_any = refused_any | event_seen[b][EVT_REFUSE_FULL];", [
        ("full_set_event", "refused_any = refused_any | event_seen[b][EVT_REFUSE_SET];"),
        ("bank_7_lost", "refused_any = refused_any | ((b != 7) && event_seen[b][EVT_REFUSE_FULL]);"),
    ]),
    ("reg_file.sv", "stmt", "refused <= 1'b0;", [
        ("reset_lost", "refused <= refused;"),
    ]),
    ("reg_file.sv", "expr", "refused_any | (refused & !refused_clear)", [
        ("clear_wins", "(refused_any | refused) & !refused_clear"),
        ("not_sticky", "refused_any"),
        ("never_cleared", "refused_any | refused"),
    ]),
    ("reg_file.sv", "expr", "{{(31 - NUM_BANKS){1'b0}}, refused, error}", [
        ("bit_9", "{{(30 - NUM_BANKS){1'b0}}, refused, 1'b0, error}"),
    ]),
    ("ahb_regs.sv", "expr", "raise && write", [
        ("data_on_reads", "raise", "only a write uses the flop, and every write loads it again"),
        ("data_every_cycle", "write", "the master holds the write data through the wait states of the data "
                                      "phase, until the crossing has returned"),
    ]),
    ("ahb_regs.sv", "stmt", "wdata_refused <= hwdata[NUM_BANKS];", [
        ("data_bit_7", "wdata_refused <= hwdata[NUM_BANKS - 1];"),
    ]),
]

RUNS = {
    "bank_pipe.sv": ["test=locks"],
    "bank_tags.sv": ["test=locks"],
    "reg_file.sv": ["test=ahb"],
    "ahb_regs.sv": ["test=ahb"],
}

ALL_RUNS = ["test=workload", "test=locks", "test=data", "test=link", "test=ahb", "test=reset,seed=1",
            "test=reset,seed=2", "test=random,seed=1", "test=random,seed=2", "test=random,seed=8",
            "test=random,seed=19", "test=random,seed=20"]


def flag(name):
    return "mutant_" + name


# Every mutant is built into one copy, switched on by its plusarg, so that one build serves all.
def plant(rtl):
    texts = {}
    declared = {}
    for file, kind, original, mutants in SITES:
        path = rtl / file
        text = texts.get(file, path.read_text())
        if text.count(original) != 1:
            sys.exit(f"{file}: '{original.splitlines()[0]}' found {text.count(original)} times, not once")
        if kind == "expr":
            body = f"({original})"
            for name, mutant, *_ in reversed(mutants):
                body = f"({flag(name)} ? ({mutant}) : {body})"
        elif original.startswith("assign "):
            target, value = original[len("assign "):].rstrip(";").split(" = ", 1)
            body = f"({value})"
            for name, mutant, *_ in reversed(mutants):
                body = f"({flag(name)} ? ({mutant.rstrip(';').split(' = ', 1)[1]}) : {body})"
            body = f"assign {target} = {body};"
        else:
            body = original
            for name, mutant, *_ in reversed(mutants):
                body = f"if ({flag(name)}) begin {mutant} end else begin {body} end"
        texts[file] = text.replace(original, body)
        declared.setdefault(file, []).extend(mutant[0] for mutant in mutants)

    # the flags stand after the port list of each module
    for file, text in texts.items():
        end = text.index("\n);\n") + len("\n);\n")
        lines = [f"  bit {flag(name)};\n  initial {flag(name)} = $test$plusargs(\"mutant={name}.\");\n"
                 for name in declared[file]]
        (rtl / file).write_text(text[:end] + "\n" + "".join(lines) + text[end:])


def passes(bench, run, extra, log, timeout):
    args = ["+" + part for part in run.split(",")] + extra + ["+period_ns=0.851"]
    try:
        with open(log, "w") as out:
            subprocess.run([str(bench)] + args, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False
    lines = [line for line in pathlib.Path(log).read_text().splitlines() if not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="patched copy with both changes (rtl_b0)")
    parser.add_argument("work", help="folder for the mutated copy, its bench and the logs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=120)
    options = parser.parse_args()

    root = pathlib.Path.cwd()
    source = pathlib.Path(options.source)
    work = pathlib.Path(options.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    shutil.copytree(source / "rtl", work / "rtl")
    (work / "tb").symlink_to(root / "tb")
    plant(work / "rtl")

    build = subprocess.run(["make", "--no-print-directory", "-f", "tb/tb.mk", "bench-build", f"BENCH_DIR={work / 'bench'}",
                            f"BENCH_JOBS={options.jobs}"], cwd=work)
    if build.returncode != 0:
        sys.exit("the bench of the mutated copy did not build")
    bench = work / "bench" / "obj" / "Vtywyn_tb"
    logs = work / "logs"
    logs.mkdir()

    # with no mutant on, every run passes
    for run in ALL_RUNS:
        if not passes(bench, run, ["+revision=1"], logs / f"none.{run}.log", options.timeout):
            sys.exit(f"{run} fails with no mutant on")

    rows = []
    for file, _, _, mutants in SITES:
        for name, _, *reason in mutants:
            caught = ""
            for run in RUNS[file]:
                if not passes(bench, run, ["+revision=1", f"+mutant={name}."], logs / f"{name}.{run}.log", options.timeout):
                    caught = run
                    break
            if not caught:
                for run in ALL_RUNS:
                    if run not in RUNS[file] and not passes(bench, run, ["+revision=1", f"+mutant={name}."],
                                                            logs / f"{name}.{run}.log", options.timeout):
                        caught = run
                        break
            if reason:
                verdict = "caught although equivalent" if caught else "equivalent"
            else:
                verdict = "killed" if caught else "survived"
            rows.append((file, name, verdict, caught, reason[0] if reason else ""))
            print(f"{file:14} {name:22} {verdict:10} {caught}", flush=True)

    with open(work / "mutants.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["file", "mutant", "verdict", "run", "reason"])
        writer.writerows(rows)
    killed = sum(row[2] == "killed" for row in rows)
    equivalent = sum(row[2] == "equivalent" for row in rows)
    print(f"{killed} of {len(rows) - equivalent} killed, {equivalent} equivalent")
    sys.exit(0 if killed + equivalent == len(rows) else 1)


if __name__ == "__main__":
    main()
