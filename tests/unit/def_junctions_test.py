#!/usr/bin/env python3
# =============================================================================
# def_junctions_test.py
# Cases of the final DEF's junction rewrite
# =============================================================================
"""def_junctions_test.py

Runs scripts/def_junctions.py on small DEF files written here: the junction
of run 20's net _14811_ (four Metal2 wire ends and a via) must come out with
two straight wires and the same shapes, a junction without a via and one of
three wire ends must stay as they are, and a path that the script can't
read must fail it and leave the file unchanged.
"""

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "scripts", "def_junctions.py")

HEAD = "VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 2000 ;\n"


def design(nets):
    return HEAD + "NETS %d ;\n" % len(nets) + "".join(nets) + "END NETS\nEND DESIGN\n"


# The net of run 20's top whose junction the sign-off's extraction read as open
SPLIT_NET = """    - _14811_ ( _40848_ A ) ( _39461_ A ) ( _39440_ B ) ( _39397_ B ) ( _39383_ B1 ) ( _39382_ Y ) + USE SIGNAL
      + ROUTED Metal2 ( 390720 1060080 ) RECT ( -100 -565 100 -45 ) 
      NEW Metal2 ( 387375 1065120 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 385440 1065120 ) ( 387375 * )
      NEW Metal3 ( 387360 1060080 ) ( 390720 * )
      NEW Metal2 ( 386880 1060080 ) ( * 1061760 )
      NEW Metal2 ( 386400 1061760 ) ( * 1064280 )
      NEW Metal2 ( 385440 1064280 ) ( * 1065120 )
      NEW Metal2 ( 385440 1060080 ) ( * 1064280 )
      NEW Metal2 ( 385440 1064280 ) ( 386400 * )
      NEW Metal2 ( 384480 1064280 ) ( 385440 * )
      NEW Metal2 ( 386400 1061760 ) ( 386880 * )
      NEW Metal2 ( 386880 1060080 ) ( 387360 * )
      NEW Metal2 ( 387375 1065120 ) Via2_YX
      NEW Metal2 ( 385440 1065120 ) Via2_YX
      NEW Metal2 ( 390720 1060080 ) Via2_YX
      NEW Metal2 ( 387360 1060080 ) Via2_YX
      NEW Metal1 ( 387375 1065120 ) Via1_YY
      NEW Metal1 ( 385440 1064280 ) Via1_XY
      NEW Metal1 ( 384480 1064280 ) Via1_YY
      NEW Metal1 ( 390720 1060080 ) Via1_YY
      NEW Metal1 ( 387360 1060080 ) Via1_YY
      NEW Metal1 ( 385440 1060080 ) Via1_YY ;
"""

# Four wire ends without a via, and three with one: left as they are
CROSS_NET = """    - cross ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 2000 )
      NEW Metal2 ( 1000 0 ) ( * 1000 )
      NEW Metal2 ( 0 1000 ) ( 1000 * )
      NEW Metal2 ( 1000 1000 ) ( 2000 * ) ;
"""
TEE_NET = """    - tee ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 2000 )
      NEW Metal2 ( 1000 0 ) ( * 1000 )
      NEW Metal2 ( 0 1000 ) ( 1000 * )
      NEW Metal1 ( 1000 1000 ) Via1_XY ;
"""

# The first routed line in a pair, and the net's last line in the other
ROUTED_FIRST_NET = """    - first ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 1000 ) ( 1000 * )
      NEW Metal2 ( 1000 1000 ) ( * 2000 )
      NEW Metal1 ( 1000 1000 ) Via1_XY
      NEW Metal2 ( 1000 0 ) ( * 1000 )
      NEW Metal2 ( 1000 1000 ) ( 2000 * ) ;
"""

UNREAD_NET = """    - odd ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( 1000 * )
      NEW Metal2 ( 1000 0 ) MASK 2 ( * 1000 ) ;
"""


def shapes(text):
    """Every wire's rectangle by layer, each reaching 100 past its ends, as
    the kit's 0.2 um default width gives."""
    boxes = set()
    for line in text.splitlines():
        words = line.replace("+ ROUTED", "NEW").split()
        if len(words) >= 10 and words[0] == "NEW" and words[2] == "(" and words[6] == "(":
            x1, y1 = int(words[3]), int(words[4])
            x2 = x1 if words[7] == "*" else int(words[7])
            y2 = y1 if words[8] == "*" else int(words[8])
            boxes.add((words[1], min(x1, x2) - 100, min(y1, y2) - 100, max(x1, x2) + 100, max(y1, y2) + 100))
    return boxes


def covered(boxes, layer):
    """The points of a 10-unit grid that the layer's rectangles cover."""
    points = set()
    for name, x1, y1, x2, y2 in boxes:
        if name == layer:
            points.update((x, y) for x in range(x1, x2 + 1, 10) for y in range(y1, y2 + 1, 10))
    return points


class DefJunctions(unittest.TestCase):

    def run_script(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "case.def")
            with open(path, "w") as handle:
                handle.write(text)
            result = subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)
            with open(path) as handle:
                return result, handle.read()

    def test_split_net_joined(self):
        before = design([SPLIT_NET])
        result, after = self.run_script(before)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("_14811_ Metal2 (385440 1064280): 2 straight pairs joined", result.stdout)
        self.assertIn("      NEW Metal2 ( 385440 1060080 ) ( * 1065120 )\n", after)
        self.assertIn("      NEW Metal2 ( 384480 1064280 ) ( 386400 * )\n", after)
        self.assertEqual(len(after.splitlines()), len(before.splitlines()) - 2)
        self.assertTrue(after.count(";\n") == before.count(";\n"))
        self.assertEqual(covered(shapes(before), "Metal2"), covered(shapes(after), "Metal2"))
        # A second run finds nothing more
        again, unchanged = self.run_script(after)
        self.assertEqual(again.returncode, 0, again.stderr)
        self.assertEqual(unchanged, after)

    def test_other_junctions_kept(self):
        before = design([CROSS_NET, TEE_NET])
        result, after = self.run_script(before)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("0 junctions rewritten", result.stdout)
        self.assertEqual(after, before)

    def test_routed_line_and_end_kept(self):
        before = design([ROUTED_FIRST_NET])
        result, after = self.run_script(before)
        self.assertEqual(result.returncode, 0, result.stderr)
        net = after[after.index("    - first"):after.index("END NETS")]
        lines = net.splitlines()
        self.assertEqual(lines[1], "      + ROUTED Metal2 ( 0 1000 ) ( 2000 * )")
        self.assertEqual(lines[-1], "      NEW Metal2 ( 1000 0 ) ( * 2000 ) ;")
        self.assertEqual(len(lines), 4)
        self.assertEqual(covered(shapes(before), "Metal2"), covered(shapes(after), "Metal2"))

    def test_unread_path_fails(self):
        before = design([SPLIT_NET, UNREAD_NET])
        result, after = self.run_script(before)
        self.assertEqual(result.returncode, 1)
        self.assertIn("path not read", result.stderr)
        self.assertEqual(after, before)


if __name__ == "__main__":
    unittest.main()
