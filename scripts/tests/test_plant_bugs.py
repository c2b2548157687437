# Tests of the planted-bug script

import json
import os
import random
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "plant_bugs.py"
sys.path.insert(0, str(SCRIPT.parent))
import plant_bugs  # noqa: E402

ENGINE = """\
// small engine unit

module lzd_small (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] value,
  input  logic       enable,
  output logic       hit
);

  logic [3:0] count;  // cycles seen

  /* a block comment
     if (count == 4'd2) hit <= 1'b1; */
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      count <= '0;
      hit   <= 1'b0;
    end else if (enable && !hit) begin
      count <= count + 4'd1;
      hit   <= (value < count) || (count == 4'd9);
    end
  end

endmodule
"""

INGRESS = """\
// small ingress unit

module lzd_small_rx (
  input  logic clk,
  input  logic valid,
  output logic seen
);

  always_ff @(posedge clk)
    seen <= valid != 1'b0;

endmodule
"""

LPF = """\
# small pin plan

FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "clk" SITE "P1";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "led" SITE "Q1";
IOBUF PORT "led" IO_TYPE=LVCMOS33;
"""

MAKEFILE = """\
DEVICE := --85k --package CABGA381 --speed 8

pins:
\t@echo "pins: LOCATE lines against the expected list"
\tgrep LOCATE constraints/hornbeam.lpf | cmp - constraints/locate.expected
"""


def git(root, *arguments):
    subprocess.run(["git", "-C", str(root), "-c", "user.name=test", "-c", "user.email=test@localhost",
                    *arguments], check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)


def write(root, name, text):
    path = root / name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


@pytest.fixture
def iodb(tmp_path, monkeypatch):
    # two banks of four pads, two pairs each
    database = tmp_path / "trellis"
    pads = {"P1": (1, "A", 0), "P2": (1, "B", 0), "P3": (2, "A", 0), "P4": (2, "B", 0),
            "Q1": (5, "A", 1), "Q2": (5, "B", 1)}
    content = {
        "pio_metadata": [{"row": row, "col": 0, "pio": pio, "bank": bank}
                         for row, pio, bank in pads.values()],
        "packages": {"CABGA381": {name: {"row": row, "col": 0, "pio": pio}
                                  for name, (row, pio, _) in pads.items()}},
    }
    write(database, "ECP5/LFE5U-85F/iodb.json", json.dumps(content))
    monkeypatch.setenv("TRELLIS_DB", str(database))
    return database


@pytest.fixture
def repo(tmp_path, iodb):
    root = tmp_path / "repo"
    write(root, "rtl/engine/lzd_small.sv", ENGINE)
    write(root, "rtl/ingress/lzd_small_rx.sv", INGRESS)
    write(root, "constraints/hornbeam.lpf", LPF)
    write(root, "constraints/locate.expected",
          'LOCATE COMP "clk" SITE "P1";\nLOCATE COMP "led" SITE "Q1";\n')
    write(root, "Makefile", MAKEFILE)
    write(root, "flow/pnr.sh", "#!/bin/sh\nnextpnr-ecp5 --85k --package CABGA381 --speed 8 --json x\n")
    git(root, "init", "-q")
    git(root, "add", "-A")
    git(root, "commit", "-qm", "start")
    return root


def script(root, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), "--root", str(root), *arguments],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ))
    print(result.stdout)
    return result


def table_rows(root):
    return plant_bugs.read_table(root / "verif" / "planted_bugs.tsv")


def set_table(root, rows):
    path = root / "verif" / "planted_bugs.tsv"
    if path.exists():
        path.unlink()
    plant_bugs.write_rows(path, rows)


def row(identifier, file, line, operator, mutated, check, status="open"):
    return {"id": identifier, "seed": "1", "file": file, "line": line, "operator": operator,
            "mutated": mutated, "check": check, "status": status}


# operators on single lines

def candidates(root, name):
    return {item["text"].strip(): item for item in plant_bugs.scan_rtl_file(root / name, name)}


def test_pool_leaves_out_comments_and_declarations(repo):
    lines = candidates(repo, "rtl/engine/lzd_small.sv")
    assert "logic [3:0] count;  // cycles seen" not in lines
    assert "input  logic [3:0] value," not in lines
    assert not any("hit <= 1'b1" in line and "count == 4'd2" in line for line in lines)
    assert "count <= count + 4'd1;" in lines


def test_each_rtl_operator(repo):
    lines = candidates(repo, "rtl/engine/lzd_small.sv")

    def mutants(text, operator):
        item = lines[text]
        return {plant_bugs.mutate(item, operator, random.Random(seed)).strip() for seed in range(20)}

    assert mutants("end else if (enable && !hit) begin", "invert-condition") == \
        {"end else if (!(enable && !hit)) begin"}
    assert mutants("end else if (enable && !hit) begin", "swap-and-or") == \
        {"end else if (enable || !hit) begin"}
    assert mutants("hit   <= (value < count) || (count == 4'd9);", "swap-equality") == \
        {"hit   <= (value < count) || (count != 4'd9);"}
    assert mutants("count <= count + 4'd1;", "constant-by-one") == \
        {"count <= count + 4'd2;", "count <= count + 4'd0;"}
    assert mutants("hit   <= (value < count) || (count == 4'd9);", "swap-comparison-operands") == \
        {"hit   <= (count < value) || (count == 4'd9);"}
    assert mutants("count <= count + 4'd1;", "reset-value") == {"count <= '0;"}
    assert list(lines["hit   <= 1'b0;"]["operators"]) == ["constant-by-one"]


def test_constant_limits():
    assert plant_bugs.bump_constant("1'b1", random.Random(0)) == "1'b0"
    assert plant_bugs.bump_constant("8'hFF", random.Random(0)) == "8'hFE"
    assert plant_bugs.bump_constant("0", random.Random(0)) == "1"
    assert plant_bugs.bump_constant("4'b0000", random.Random(0)) == "4'b0001"


def test_each_constraint_operator(repo):
    found = {}
    for item in plant_bugs.pool(repo, "constraints"):
        for operator in item["operators"]:
            found.setdefault(operator, plant_bugs.mutate(item, operator, random.Random(1)).strip())
    assert found["change-frequency"] == 'FREQUENCY PORT "clk" 50 MHZ;'
    assert found["change-io-type"].endswith("IO_TYPE=LVCMOS25;")
    assert found["change-speed"] in ("DEVICE := --85k --package CABGA381 --speed 6",
                                     "DEVICE := --85k --package CABGA381 --speed 7",
                                     "nextpnr-ecp5 --85k --package CABGA381 --speed 6 --json x",
                                     "nextpnr-ecp5 --85k --package CABGA381 --speed 7 --json x")
    # the other pad of bank 0 that no port holds
    assert found["move-pin"] in ('LOCATE COMP "clk" SITE "P2";', 'LOCATE COMP "clk" SITE "P3";',
                                 'LOCATE COMP "clk" SITE "P4";')


# draw

def test_draw_is_deterministic_for_a_seed(tmp_path, iodb, repo):
    other = tmp_path / "other"
    subprocess.run(["git", "clone", "-q", str(repo), str(other)], check=True)
    assert script(repo, "draw", "--seed", "7", "--count", "3", "--pool", "rtl").returncode == 0
    assert script(other, "draw", "--seed", "7", "--count", "3", "--pool", "rtl").returncode == 0
    first = (repo / "verif" / "planted_bugs.tsv").read_text()
    assert first == (other / "verif" / "planted_bugs.tsv").read_text()
    assert len(table_rows(repo)) == 3

    (other / "verif" / "planted_bugs.tsv").unlink()
    differs = False
    for seed in (8, 9, 10):
        (other / "verif").mkdir(exist_ok=True)
        script(other, "draw", "--seed", str(seed), "--count", "3", "--pool", "rtl")
        differs |= (other / "verif" / "planted_bugs.tsv").read_text() != first
        (other / "verif" / "planted_bugs.tsv").unlink()
    assert differs


def test_draw_only_adds_rows(repo):
    script(repo, "draw", "--seed", "1", "--count", "2", "--pool", "rtl", "--unit", "engine")
    before = (repo / "verif" / "planted_bugs.tsv").read_text()
    assert script(repo, "draw", "--seed", "1", "--count", "1", "--pool", "constraints").returncode == 0
    after = (repo / "verif" / "planted_bugs.tsv").read_text()
    assert after.startswith(before)
    rows = table_rows(repo)
    assert [item["id"] for item in rows] == ["P001", "P002", "P003"]
    assert rows[2]["check"] == "pins"
    assert len({(item["file"], item["line"]) for item in rows}) == 3
    assert all(item["file"].startswith("rtl/engine/") for item in rows[:2])


def test_draw_from_one_file(repo):
    script(repo, "draw", "--seed", "3", "--count", "2", "--pool", "rtl", "--unit", "engine/lzd_small.sv")
    rows = table_rows(repo)
    assert len(rows) == 2
    assert all(item["file"] == "rtl/engine/lzd_small.sv" for item in rows)


def test_draw_refuses_a_missing_unit(repo):
    result = script(repo, "draw", "--seed", "3", "--count", "1", "--pool", "rtl", "--unit", "engine/none.sv")
    assert result.returncode != 0
    assert "no folder or RTL file" in result.stdout


# apply

def test_apply_finds_the_line_after_unrelated_edits(tmp_path, repo):
    line = "count <= count + 4'd1;"
    set_table(repo, [row("P001", "rtl/engine/lzd_small.sv", line, "constant-by-one",
                         "count <= count + 4'd2;", "lint+tb")])
    source = repo / "rtl/engine/lzd_small.sv"
    source.write_text("// moved down\n\n\n" + source.read_text().replace("4'd9", "4'd10"))
    git(repo, "add", "-A")
    git(repo, "commit", "-qm", "unrelated")

    result = script(repo, "apply", "P001", str(tmp_path / "copy"))
    assert result.returncode == 0
    text = (tmp_path / "copy/rtl/engine/lzd_small.sv").read_text()
    assert "      count <= count + 4'd2;\n" in text
    assert line not in text
    assert "4'd10" in text
    assert not (tmp_path / "copy/verif/planted_bugs.tsv").read_text() == ""


def test_apply_reports_a_gone_line(tmp_path, repo):
    set_table(repo, [row("P001", "rtl/engine/lzd_small.sv", "count <= count + 4'd1;",
                         "constant-by-one", "count <= count + 4'd2;", "lint+tb")])
    source = repo / "rtl/engine/lzd_small.sv"
    source.write_text(source.read_text().replace("count + 4'd1", "count + 4'd3"))
    git(repo, "add", "-A")
    git(repo, "commit", "-qm", "line changed")

    result = script(repo, "apply", "P001", str(tmp_path / "copy"))
    assert result.returncode == plant_bugs.EXIT_LINE_GONE
    assert "line gone" in result.stdout


def test_apply_uses_the_committed_tree(tmp_path, repo):
    set_table(repo, [row("P001", "rtl/ingress/lzd_small_rx.sv", "seen <= valid != 1'b0;",
                         "swap-equality", "seen <= valid == 1'b0;", "lint+tb")])
    git(repo, "add", "-A")
    git(repo, "commit", "-qm", "table")
    (repo / "rtl/ingress/lzd_small_rx.sv").write_text("// uncommitted edit\n")
    assert script(repo, "apply", "P001", str(tmp_path / "copy")).returncode == 0
    assert "seen <= valid == 1'b0;" in (tmp_path / "copy/rtl/ingress/lzd_small_rx.sv").read_text()


# run

def commit_table(repo, rows):
    set_table(repo, rows)
    git(repo, "add", "-A")
    git(repo, "commit", "-qm", "table")


MOVE = row("P001", "constraints/hornbeam.lpf", 'LOCATE COMP "clk" SITE "P1";', "move-pin",
           'LOCATE COMP "clk" SITE "P3";', "pins")
HARMLESS = row("P002", "constraints/hornbeam.lpf", 'IOBUF PORT "led" IO_TYPE=LVCMOS33;',
               "change-io-type", 'IOBUF PORT "led" IO_TYPE=LVCMOS25;', "pins")


def run(repo, tmp_path, *extra):
    return script(repo, "run", "--jobs", "2", "--build", str(tmp_path / "build"), *extra)


def test_run_passes_when_every_row_is_caught(tmp_path, repo):
    commit_table(repo, [MOVE])
    result = run(repo, tmp_path)
    assert result.returncode == 0
    assert "CAUGHT P001" in result.stdout
    assert result.stdout.rstrip().endswith("1 passed, 0 failed")


def test_run_fails_on_a_harmless_row(tmp_path, repo):
    commit_table(repo, [MOVE, HARMLESS])
    result = run(repo, tmp_path)
    assert result.returncode == 1
    assert "SURVIVED P002" in result.stdout
    assert result.stdout.rstrip().endswith("1 passed, 1 failed")


def test_run_skips_rows_by_status(tmp_path, repo):
    equivalent = dict(HARMLESS, status="equivalent: the LED bank runs at 3.3 V either way")
    commit_table(repo, [MOVE, equivalent])
    result = run(repo, tmp_path)
    assert result.returncode == 0
    assert "P002 skipped" in result.stdout


def test_run_fails_on_a_gone_line(tmp_path, repo):
    commit_table(repo, [MOVE, dict(HARMLESS, line='IOBUF PORT "led" IO_TYPE=LVCMOS18;')])
    result = run(repo, tmp_path)
    assert result.returncode == 1
    assert "LINE GONE P002" in result.stdout


def test_run_fails_when_the_check_cannot_run(tmp_path, repo):
    commit_table(repo, [MOVE])
    (repo / "Makefile").write_text("DEVICE := --85k\n")
    git(repo, "commit", "-qam", "no pins target")
    result = run(repo, tmp_path)
    assert result.returncode == 1
    assert "BASELINE fails" in result.stdout
    assert "CAUGHT" not in result.stdout


def fake_testbench(repo, bin_dir):
    # a testbench whose test named by the row fails when the mutated text is present
    for tool in ("verilator", "yosys", "iverilog", "vvp"):
        write(bin_dir, tool, "#!/bin/sh\nexit 0\n")
        (bin_dir / tool).chmod(0o755)
    write(repo, "sim/tb/tb.mk", "vectors:\n\t@echo vectors\nbuild:\n\t@echo built\n")
    write(repo, "sim/tb/tests.list", "alpha  short  10\nbeta  short  10\ngamma  long  10\n")
    write(repo, "sim/tb/run_tests.py", """\
import sys
name = sys.argv[sys.argv.index("--only") + 1]
text = open("rtl/ingress/lzd_small_rx.sv").read()
if name == "beta" and "valid == 1'b0" in text:
    print("FAIL beta")
    print("0 passed, 1 failed")
    sys.exit(1)
if name == "alpha" and "crash" in text:
    sys.exit(1)
if name == "gamma":
    print("FAIL gamma")
    print("0 passed, 1 failed")
    sys.exit(1)
print("PASS " + name)
print("1 passed, 0 failed")
""")


def test_run_tb_stage(tmp_path, repo, monkeypatch):
    fake_testbench(repo, tmp_path / "bin")
    monkeypatch.setenv("PATH", f"{tmp_path / 'bin'}:{os.environ['PATH']}")
    caught = row("P001", "rtl/ingress/lzd_small_rx.sv", "seen <= valid != 1'b0;", "swap-equality",
                 "seen <= valid == 1'b0;", "tb")
    commit_table(repo, [caught])
    result = run(repo, tmp_path)
    assert result.returncode == 0
    assert "CAUGHT P001 rtl/ingress/lzd_small_rx.sv swap-equality by tb:beta" in result.stdout

    harmless = dict(caught, mutated="seen <= valid != 1'b0 ;", check="tb:alpha,beta")
    commit_table(repo, [harmless])
    result = run(repo, tmp_path)
    assert result.returncode == 1
    assert "SURVIVED P001" in result.stdout

    crash = dict(caught, mutated="seen <= valid; // crash")
    commit_table(repo, [crash])
    result = run(repo, tmp_path)
    assert result.returncode == 1
    assert "ERROR P001" in result.stdout

    broken = dict(caught, check="tb:gamma")
    commit_table(repo, [broken])
    result = run(repo, tmp_path)
    assert result.returncode == 1
    assert "which fails without the bug too" in result.stdout


def test_table_rejects_bad_rows(tmp_path):
    path = tmp_path / "table.tsv"
    plant_bugs.write_rows(path, [dict(MOVE, status="fixed")])
    with pytest.raises(plant_bugs.PlantError, match="unknown status"):
        plant_bugs.read_table(path)
    path.unlink()
    plant_bugs.write_rows(path, [dict(MOVE, operator="delete-line")])
    with pytest.raises(plant_bugs.PlantError, match="unknown operator"):
        plant_bugs.read_table(path)


def test_run_fails_without_a_testbench(tmp_path, repo, monkeypatch):
    fake_testbench(repo, tmp_path / "bin")
    monkeypatch.setenv("PATH", f"{tmp_path / 'bin'}:{os.environ['PATH']}")
    (repo / "sim/tb/tb.mk").unlink()
    commit_table(repo, [row("P001", "rtl/ingress/lzd_small_rx.sv", "seen <= valid != 1'b0;",
                            "swap-equality", "seen <= valid == 1'b0;", "tb")])
    result = run(repo, tmp_path)
    assert result.returncode == 1
    assert "no sim/tb/tb.mk" in result.stdout
    assert "CAUGHT" not in result.stdout and "NOT BUILT" not in result.stdout


# flow operators and drawing by class

PNR = """\
#!/bin/sh
set -eu

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \\
  --json "$netlist" --lpf "$lpf" --seed "$seed" --placer static \\
  --log "$out/pnr.log" --quiet
echo "pnr: done"
"""


def test_pnr_operators(repo):
    write(repo, "flow/pnr.sh", PNR)
    lines = {item["text"].strip(): item for item in plant_bugs.pool(repo, "flow")
             if item["file"] == "flow/pnr.sh"}
    assert sorted(lines) == sorted(line.strip() for line in PNR.splitlines()[3:6])

    def mutants(text, operator):
        return {plant_bugs.mutate(lines[text], operator, random.Random(seed)).strip() for seed in range(40)}

    first = "nextpnr-ecp5 --85k --package CABGA381 --speed 8 \\"
    assert sorted(lines[first]["operators"]) == ["change-pnr-option", "change-speed", "drop-pnr-option"]
    assert mutants(first, "drop-pnr-option") == {
        "nextpnr-ecp5 --package CABGA381 --speed 8 \\", "nextpnr-ecp5 --85k --speed 8 \\",
        "nextpnr-ecp5 --85k --package CABGA381 \\"}
    assert "nextpnr-ecp5 --25k --package CABGA381 --speed 8 \\" in mutants(first, "change-pnr-option")
    assert "nextpnr-ecp5 --85k --package CABGA554 --speed 8 \\" in mutants(first, "change-pnr-option")

    second = '--json "$netlist" --lpf "$lpf" --seed "$seed" --placer static \\'
    dropped = mutants(second, "drop-pnr-option")
    assert '--json "$netlist" --seed "$seed" --placer static \\' in dropped
    assert '--json "$netlist" --lpf "$lpf" --seed "$seed" \\' in dropped
    assert len(dropped) == 4
    assert mutants(second, "change-pnr-option") == {
        '--json "$netlist" --lpf "$lpf" --seed 1 --placer static \\',
        '--json "$netlist" --lpf "$lpf" --seed "$seed" --placer heap \\',
        '--json "$netlist" --lpf "$lpf" --seed "$seed" --placer sa \\'}

    # the verbosity option alone is no setting
    last = '--log "$out/pnr.log" --quiet'
    assert mutants(last, "drop-pnr-option") == {"--quiet"}
    assert "change-pnr-option" not in lines[last]["operators"]


def test_pools_split_constraints_and_flow(repo):
    lpf = {item["file"] for item in plant_bugs.pool(repo, "lpf")}
    flow = {item["file"] for item in plant_bugs.pool(repo, "flow")}
    both = {item["file"] for item in plant_bugs.pool(repo, "constraints")}
    assert lpf == {"constraints/hornbeam.lpf"}
    assert flow == {"Makefile", "flow/pnr.sh"}
    assert both == lpf | flow


def test_draw_by_class(tmp_path, repo):
    other = tmp_path / "other"
    subprocess.run(["git", "clone", "-q", str(repo), str(other)], check=True)
    arguments = ["draw", "--seed", "5", "--classes", "rtl=tb", "rtl", "flow", "lpf"]
    assert script(repo, *arguments).returncode == 0
    assert script(other, *arguments).returncode == 0
    assert (repo / "verif/planted_bugs.tsv").read_text() == (other / "verif/planted_bugs.tsv").read_text()
    rows = table_rows(repo)
    assert [item["check"] for item in rows] == ["tb", "lint+unit+tb", "pins", "pins"]
    assert all(item["file"].startswith("rtl/") for item in rows[:2])
    assert rows[2]["file"] in ("Makefile", "flow/pnr.sh")
    assert rows[3]["file"] == "constraints/hornbeam.lpf"
    assert len({(item["file"], item["line"]) for item in rows}) == 4


def test_draw_rejects_a_bad_class(repo):
    result = script(repo, "draw", "--seed", "5", "--classes", "netlist")
    assert result.returncode == plant_bugs.EXIT_ERROR
    assert "unknown class" in result.stdout
    result = script(repo, "draw", "--seed", "5", "--classes", "rtl=tb:")
    assert result.returncode == plant_bugs.EXIT_ERROR
    assert not (repo / "verif/planted_bugs.tsv").exists()


def test_short_set_reads_every_list(tmp_path):
    folder = tmp_path / "sim" / "tb"
    write(folder, "tests.list", "alpha  short,long  10\nomega  rate  10\n")
    write(folder, "tests_link.list", "# name  sets  limit\nbeta  short  10\n")
    write(folder, "tests_reset.list", "gamma  short,long  10\n")
    runner = plant_bugs.Runner.__new__(plant_bugs.Runner)
    assert runner.short_set(tmp_path) == ["alpha", "beta", "gamma"]
    write(folder, "tests_reset.list", "beta  short  10\n")
    with pytest.raises(plant_bugs.PlantError, match="listed twice: beta"):
        runner.short_set(tmp_path)


def test_unit_benches_that_read_the_file(tmp_path):
    write(tmp_path, "flow/run_units.sh", "run egress sh sim/unit/egress/run.sh\n"
                                         "run ingress sh sim/unit/ingress/run.sh verilator\n")
    write(tmp_path, "sim/unit/egress/run.sh", 'sources="$root/rtl/egress/lzd_tx.sv"\n')
    write(tmp_path, "sim/unit/ingress/run.sh", 'rtl="$source_dir/ingress/lzd_rx.sv"\n')
    benches = plant_bugs.unit_benches(tmp_path)
    assert benches == {"unit:egress": ["sh", "sim/unit/egress/run.sh"],
                       "unit:ingress": ["sh", "sim/unit/ingress/run.sh", "verilator"]}
    assert plant_bugs.benches_reading(benches, tmp_path, "rtl/ingress/lzd_rx.sv") == ["ingress"]
    assert plant_bugs.benches_reading(benches, tmp_path, "rtl/engine/lzd_copy.sv") == []
    assert plant_bugs.benches_reading(benches, tmp_path, "rtl/common/lzd_sync.sv") is None

    # a bench that reads a whole folder runs for every file
    write(tmp_path, "sim/unit/ingress/run.sh", "rtl=$(ls rtl/*/*.sv)\n")
    assert plant_bugs.benches_reading(benches, tmp_path, "rtl/engine/lzd_copy.sv") is None


def test_run_tb_stage_reads_the_area_lists(tmp_path, repo, monkeypatch):
    fake_testbench(repo, tmp_path / "bin")
    monkeypatch.setenv("PATH", f"{tmp_path / 'bin'}:{os.environ['PATH']}")
    write(repo, "sim/tb/tests_link.list", "delta  short  10\n")
    runner = (repo / "sim/tb/run_tests.py").read_text()
    write(repo, "sim/tb/run_tests.py", runner.replace('name == "beta"', 'name == "delta"'))
    commit_table(repo, [row("P001", "rtl/ingress/lzd_small_rx.sv", "seen <= valid != 1'b0;", "swap-equality",
                            "seen <= valid == 1'b0;", "tb")])
    result = run(repo, tmp_path)
    assert result.returncode == 0
    assert "by tb:delta" in result.stdout
