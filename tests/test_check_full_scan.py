import gzip
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "full_scan")
SLOTS = ("g_tile[0].u_tile", "g_tile[1].u_tile")


def case(name):
    return os.path.join(CASES, name)


def run_check(netlist, chains, *extra, liberty=None):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_full_scan.py"),
               "--liberty", liberty or case("cells.lib"), "--netlist", case(netlist), "--chains", case(chains), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def slot_arguments(*netlists, chains="tile_chains"):
    arguments = ["--slot-chains", case(chains)]
    for slot, netlist in zip(SLOTS, netlists):
        arguments += ["--slot", f"{slot}={case(netlist)}"]
    return arguments


class CheckFullScan(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def read(self, name):
        with open(case(name)) as handle:
            return handle.read()

    def assertCannotRun(self, result, message):
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("full-scan check cannot run: ", result.stdout)
        self.assertIn(message, result.stdout)
        self.assertNotIn("PASS", result.stdout)

    # good inputs

    def test_good_tile_passes(self):
        result = run_check("tile.v", "tile_chains")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("dm_tile: 4 sequential cells, 4 of them in exactly one place of 2 chains, 4 chain entries",
                      result.stdout)
        self.assertIn("full-scan check PASS: ", result.stdout)

    def test_good_cluster_passes_with_every_slot(self):
        result = run_check("cluster.v", "cluster_chains", *slot_arguments("tile.v", "tile.v"))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("dm_cluster: 2 sequential cells, 2 of them in exactly one place", result.stdout)
        self.assertIn("dm_cluster slot g_tile[1].u_tile: 4 sequential cells, 4 of them in exactly one place",
                      result.stdout)
        self.assertIn("cluster chains 2..3)", result.stdout)
        self.assertIn("and its 2 slots in exactly one chain", result.stdout)

    def test_gzipped_liberty_reads_the_same(self):
        liberty = os.path.join(self.folder, "cells.lib.gz")
        with gzip.open(liberty, "wt") as handle:
            handle.write(self.read("cells.lib"))
        self.assertEqual(run_check("tile.v", "tile_chains", liberty=liberty).returncode, 0)
        result = run_check("tile_unscanned.v", "tile_chains", liberty=liberty)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("rx_force_word", result.stdout)

    # bad inputs

    def test_unscanned_flop_fails(self):
        result = run_check("tile_unscanned.v", "tile_chains")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("dm_tile: rx_force_word$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_R) stands in no chain", result.stdout)
        self.assertIn("full-scan check FAIL: 1 finding in ", result.stdout)

    def test_bad_chain_report_fails_on_every_fault(self):
        result = run_check("tile.v", "tile_bad_chains")
        self.assertEqual(result.returncode, 1, result.stdout)
        for expected in (
            "dm_tile: u_lane.data[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) stands in 2 places: chain 0 position 1, "
            "chain 0 position 4",
            "dm_tile: u_lane.data[1]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) stands in no chain",
            "dm_tile: u_reset_sync.u_sync_second (SDFHx1_ASAP7_75t_R) stands in no chain",
            "dm_tile: chain 0 position 2 names u_lane.clock_gate, which is ICGx1_ASAP7_75t_R, no sequential cell",
            "dm_tile: chain 0 position 3 names scan_out_inv0, which is INVx1_ASAP7_75t_R, no sequential cell",
            "dm_tile: chain 0 position 5 names u_lane.data[9]$_DFFE_PP_, which is no cell",
            "full-scan check FAIL: 6 findings",
        ):
            self.assertIn(expected, result.stdout)

    def test_unscanned_flop_in_one_slot_fails_that_slot_only(self):
        result = run_check("cluster.v", "cluster_chains", *slot_arguments("tile.v", "tile_unscanned.v"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("dm_cluster slot g_tile[1].u_tile: rx_force_word$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_R) stands in "
                      "no chain", result.stdout)
        self.assertNotIn("g_tile[0].u_tile: rx_force_word", result.stdout)
        self.assertIn("full-scan check FAIL: 1 finding in ", result.stdout)

    def test_slot_chain_entries_name_the_cluster_chain(self):
        result = run_check("cluster.v", "cluster_chains", *slot_arguments("tile.v", "tile.v", chains="tile_bad_chains"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("dm_cluster slot g_tile[1].u_tile: chain 0 (cluster chain 2) position 5 names "
                      "u_lane.data[9]$_DFFE_PP_, which is no cell", result.stdout)

    # inputs on which the check cannot run

    def test_tile_instance_without_slot_cannot_pass(self):
        result = run_check("cluster.v", "cluster_chains", *slot_arguments("tile.v"))
        self.assertCannotRun(result, "g_tile[1].u_tile is a dm_tile, which is in no Liberty file given")

    def test_slot_without_instance_cannot_pass(self):
        result = run_check("cluster.v", "cluster_chains", *slot_arguments("tile.v", "tile.v"),
                           "--slot", f"g_tile[2].u_tile={case('tile.v')}")
        self.assertCannotRun(result, "slot g_tile[2].u_tile: no such instance in ")

    def test_slot_with_another_module_cannot_pass(self):
        result = run_check("cluster.v", "cluster_chains", *slot_arguments("tile.v", "cluster.v"))
        self.assertCannotRun(result, "slot g_tile[1].u_tile is a dm_tile, ")

    def test_unread_statement_cannot_pass(self):
        result = run_check("tile_unread.v", "tile_chains")
        self.assertCannotRun(result, "tile_unread.v:49: statement not understood: BUFx2_ASAP7_75t_R #(")

    def test_missing_files_cannot_pass(self):
        self.assertCannotRun(run_check("no_such_tile.v", "tile_chains"), "cannot read ")
        self.assertCannotRun(run_check("tile.v", "no_such_chains"), "cannot read ")
        self.assertCannotRun(run_check("tile.v", "tile_chains", liberty=case("no_such.lib")), "cannot read ")

    def test_cell_in_no_liberty_cannot_pass(self):
        text = self.read("cells.lib")
        start = text.index("  cell (SDFHx1_ASAP7_75t_R)")
        liberty = self.write("cells.lib", text[:start] + "}\n")
        result = run_check("tile.v", "tile_chains", liberty=liberty)
        self.assertCannotRun(result, "is a SDFHx1_ASAP7_75t_R, which is in no Liberty file given")

    def test_name_with_its_own_backslash_cannot_pass(self):
        netlist = self.write("tile.v", self.read("tile.v").replace("\\u_lane.data[1]$_DFFE_PP_ ",
                                                                   "\\u_lane.data\\[1\\]$_DFFE_PP_ "))
        result = run_check(netlist, "tile_chains")
        self.assertCannotRun(result, "holds a backslash, which the chain report drops")

    def test_unread_or_inconsistent_chain_report_cannot_pass(self):
        summary = self.read("tile_chains.txt")
        order = self.read("tile_chains.order")
        for name, text, message in (
            ("unread", order.replace("0 2 u_lane", "0 two u_lane"), "tile_chains_unread.order:3: line not understood"),
            ("skipped", order.replace("0 2 u_lane", "0 3 u_lane"), "position does not follow"),
            ("short", order.replace("1 2 u_reset_sync.u_sync_second 0\n", ""), "gives 2 flops"),
        ):
            stem = os.path.join(self.folder, f"tile_chains_{name}")
            self.write(stem + ".txt", summary)
            self.write(stem + ".order", text)
            self.assertCannotRun(run_check("tile.v", stem), message)
        stem = os.path.join(self.folder, "tile_chains_summary")
        self.write(stem + ".txt", summary.replace("2 flops on clk", "2 flops clocked by clk", 1))
        self.write(stem + ".order", order)
        self.assertCannotRun(run_check("tile.v", stem), "tile_chains_summary.txt:1: line not understood")


if __name__ == "__main__":
    unittest.main()
