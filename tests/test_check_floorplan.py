import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")
RELEASE = "release 0.9, commit 0000000"

# The committed cluster case has one short row under its two cells, far above the utilization bound, so the
# good case is run from a copy whose rows fill the west band.
SHORT_ROW = "ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;"
BAND_ROWS = "ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 74 STEP 54 270 ;"


def run_check(folder, **changes):
    arguments = {
        "--lef": os.path.join(CASES, "cells.lef"),
        "--tile-floorplan": os.path.join(folder, "tile_floorplan.def"),
        "--tile-def": os.path.join(folder, "tile.def"),
        "--tile-chains": os.path.join(folder, "chains.txt"),
        "--tile-flow": os.path.join(folder, "tile_flow"),
        "--cluster-def": os.path.join(folder, "cluster.def"),
        "--cluster-flow": os.path.join(folder, "cluster_flow"),
        "--reference": Cases.reference,
    }
    arguments.update(changes)
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py")]
    for option, value in arguments.items():
        command += [option, value]
    return subprocess.run(command, capture_output=True, text=True)


class Cases:
    folder = None
    good = None
    reference = None

    @classmethod
    def make(cls):
        cls.folder = tempfile.mkdtemp(prefix="floorplan_")
        cls.good = os.path.join(cls.folder, "good")
        shutil.copytree(os.path.join(CASES, "good"), cls.good)
        cluster = os.path.join(cls.good, "cluster.def")
        with open(cluster) as handle:
            text = handle.read()
        if SHORT_ROW not in text:
            raise AssertionError(f"{cluster}: no row {SHORT_ROW}")
        with open(cluster, "w") as handle:
            handle.write(text.replace(SHORT_ROW, BAND_ROWS))
        cls.reference = os.path.join(cls.folder, "reference.json")
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "floorplan_reference.py"),
                                 "--tile-def", os.path.join(cls.good, "tile.def"), "--cluster-def", cluster,
                                 "--release", RELEASE, "--output", cls.reference], capture_output=True, text=True)
        if result.returncode != 0:
            raise AssertionError(result.stdout + result.stderr)

    @classmethod
    def changed_copy(cls, name, old, new):
        folder = tempfile.mkdtemp(dir=cls.folder)
        shutil.copytree(cls.good, folder, dirs_exist_ok=True)
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        if old not in text:
            raise AssertionError(f"{path}: no {old}")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
        return folder


def setUpModule():
    Cases.make()


def tearDownModule():
    shutil.rmtree(Cases.folder, ignore_errors=True)


class CheckFloorplan(unittest.TestCase):
    def test_good_case_passes(self):
        result = run_check(Cases.good)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("tile: utilization 58.00% at the floorplan", result.stdout)
        self.assertIn("cluster: utilization 43.93% at placement", result.stdout)
        self.assertIn("floorplan check: 0 violations", result.stdout)
        self.assertIn(f"held to {RELEASE}: tile die and 5 pins, cluster outline, 8 pins and 8 tiles", result.stdout)

    def test_bad_case_fails_on_every_rule(self):
        result = run_check(os.path.join(CASES, "bad"))
        self.assertEqual(result.returncode, 1, result.stdout)
        for expected in (
            "tile: utilization 69.60% at the floorplan, above 58%",
            "tile: pin tx_bits_valid is on the north edge, wanted the west edge",
            "tile: setup.tcl routes signal nets up to M7, above M6",
            "tile: pin scan_out[0] on M7, above M6",
            "tile: net link routed on M7, above M6",
            "tile: scan chain 2 runs from scan_in[2] to scan_out[2] through 0 flops",
            "tile: scan chain 3 missing from the chain report",
            "cluster: utilization 9020.58% at placement, above 58%",
            "cluster: g_tile[4].u_tile is in orientation FS, wanted R0",
            "cluster: g_tile[7].u_tile at (116.160 116.160 156.160 156.160) reaches into the notch",
            "cluster: g_tile[7].u_tile at (116.160 116.160 156.160 156.160) is outside its slot 1 2",
            "cluster: channel of 12.000 um between g_tile[0].u_tile and g_tile[1].u_tile",
            "cluster: cell u_stray (LOGIC) stands in the notch",
            "cluster: a row at (120.000, 130.000) reaches into the notch",
            "cluster: pin fec_out_valid is on the west edge, wanted the south edge",
            "cluster: pin clk is 41.8 um from the notch's inner corner",
            "cluster: net link routed on M8, above M7",
            "cluster: supply net VDD_DM has no mesh on M9",
            f"tile: pin tx_bits_valid is M5 (12.000 39.700 12.024 40.000), {RELEASE} has "
            f"M4 (0.000 12.000 0.300 12.024)",
            f"cluster: tile g_tile[4].u_tile is (68.160 68.160) FS, {RELEASE} has (68.160 68.160) N",
        ):
            self.assertIn(expected, result.stdout)

    def test_moved_pin_fails(self):
        folder = Cases.changed_copy("tile.def", "+ PLACED ( 150 10012 ) N", "+ PLACED ( 150 10492 ) N")
        result = run_check(folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(f"tile: pin tx_bits_data[0] is M4 (0.000 10.480 0.300 10.504), {RELEASE} has "
                      f"M4 (0.000 10.000 0.300 10.024)", result.stdout)
        self.assertIn("floorplan check: 1 violations", result.stdout)

    def test_changed_outline_fails(self):
        folder = Cases.changed_copy("cluster.def", "( 108162 116100 ) ( 108162 164160 )",
                                    "( 108354 116100 ) ( 108354 164160 )")
        result = run_check(folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("cluster: die area (0.000 0.000) (156.168 0.000) (156.168 116.100) (108.354 116.100) "
                      "(108.354 164.160) (0.000 164.160), " + RELEASE + " has (0.000 0.000) (156.168 0.000) "
                      "(156.168 116.100) (108.162 116.100) (108.162 164.160) (0.000 164.160)", result.stdout)
        self.assertIn("floorplan check: 1 violations", result.stdout)

    def test_moved_tile_fails(self):
        folder = Cases.changed_copy("cluster.def", "FIXED ( 68160 20160 )", "FIXED ( 68352 20160 )")
        result = run_check(folder)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(f"cluster: tile g_tile[1].u_tile is (68.352 20.160) N, {RELEASE} has (68.160 20.160) N",
                      result.stdout)
        self.assertIn("floorplan check: 1 violations", result.stdout)

    def test_stale_tile_view_fails(self):
        with open(os.path.join(CASES, "cells.lef")) as handle:
            text = handle.read().replace("SIZE 40 BY 40", "SIZE 41 BY 40")
        with tempfile.TemporaryDirectory() as folder:
            lef = os.path.join(folder, "cells.lef")
            with open(lef, "w") as handle:
                handle.write(text)
            result = run_check(Cases.good, **{"--lef": lef})
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("tile: the view is 41.000 x 40.000 um, the layout 40.000 x 40.000 um", result.stdout)

    def test_missing_input_cannot_pass(self):
        result = run_check(Cases.good, **{"--tile-chains": os.path.join(Cases.good, "no_such_report.txt")})
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("floorplan check cannot run", result.stdout)

    def test_missing_reference_cannot_pass(self):
        result = run_check(Cases.good, **{"--reference": os.path.join(Cases.folder, "no_such_reference.json")})
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("floorplan check cannot run", result.stdout)

    def test_reference_names_its_generator_and_release(self):
        with open(Cases.reference) as handle:
            first = handle.read().splitlines()[1]
        self.assertTrue(first.startswith(f'  "generated_by": "scripts/floorplan_reference.py from the placed layouts '
                                         f'of {RELEASE} (good/tile.def and good/cluster.def)"'), first)
        with open(os.path.join(ROOT, "signoff", "release-1.0.floorplan.json")) as handle:
            committed = json.load(handle)
        self.assertEqual(list(committed)[0], "generated_by")
        self.assertIn("scripts/floorplan_reference.py from the placed layouts of release 1.0, commit f9d7958",
                      committed["generated_by"])


if __name__ == "__main__":
    unittest.main()
