"""Shared fixtures for the model tests."""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]
if str(MODEL) not in sys.path:
    sys.path.insert(0, str(MODEL))

from gwmodel import registers as reg  # noqa: E402
from gwmodel.frames import Entry, ethernet, stack_bytes  # noqa: E402
from gwmodel.gateway import Config  # noqa: E402
from gwmodel.tables import LabelRoute, NextHop, Sram, next_hop_address  # noqa: E402

PORT_MAC = [0x02AB00000000 + p for p in range(8)]
TUNNEL_SRC = 0x0A000001
LOCAL_IP = 0xC0A80101
TUNNEL_TTL = 77
FAR_MAC = 0x0E1122334455
FAR_IP = 0x0A0A0A0A
NEAR_MAC = 0x0E6677889900


def config(variant, enable=True):
    return Config(variant, list(PORT_MAC), TUNNEL_SRC, LOCAL_IP, TUNNEL_TTL, enable)


def tables():
    """Next hops 0 to 7 are unicast to port n, 8 is type 0, 9 reserved type 3."""
    sram = Sram()
    sram.clear(0, 4096)
    sram.clear(reg.NEXT_HOP_BASE, 64 * 4)
    for n in range(8):
        mac = FAR_MAC if n >= 4 else NEAR_MAC
        sram.write(next_hop_address(n), NextHop(n, mac + n, FAR_IP + n).words())
    sram.write(next_hop_address(8), NextHop(5, FAR_MAC, FAR_IP, kind=0).words())
    sram.write(next_hop_address(9), NextHop(5, FAR_MAC, FAR_IP, kind=3).words())
    return sram


def route(sram, label, **kwargs):
    sram.write(label, [LabelRoute(**kwargs).word()])


def mpls_frame(port, entries, payload=b"\x45" + bytes(range(1, 60)), destination=None,
               ethertype=reg.ETH_MPLS):
    if destination is None:
        destination = PORT_MAC[port]
    return ethernet(destination, 0x0A0B0C0D0E0F, ethertype, stack_bytes(entries) + payload)


def entries(*items):
    out = []
    for i, (label, tc, ttl) in enumerate(items):
        out.append(Entry(label, tc, 1 if i == len(items) - 1 else 0, ttl))
    return out


def run_mutant(module, test, mutation=None, copies=("gencases.py",)):
    """Runs one test of `module` in a copy of the model tree, with the
    mutation (path, old, new) applied to the copy."""
    with tempfile.TemporaryDirectory() as work:
        root = Path(work)
        shutil.copytree(MODEL / "gwmodel", root / "gwmodel")
        for name in copies:
            shutil.copy(MODEL / name, root / name)
        (root / "tests").mkdir()
        for name in ("helpers.py", module + ".py"):
            shutil.copy(MODEL / "tests" / name, root / "tests" / name)
        if mutation is not None:
            path, old, new = mutation
            source = (root / path).read_text()
            if source.count(old) != 1:
                raise AssertionError("mutation site %r not found once in %s" % (old, path))
            (root / path).write_text(source.replace(old, new))
        return subprocess.run([sys.executable, "-m", "unittest", module + "." + test],
                              cwd=root / "tests", capture_output=True, text=True, timeout=120)


def count_ranges(text):
    """The count records of a rendered case, address to (low, high)."""
    found = {}
    for line in text.splitlines():
        if line.startswith("count "):
            _, address, low, high = line.split(" ")
            found[int(address, 16)] = (int(low), int(high))
    return found
