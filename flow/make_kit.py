#!/usr/bin/env python3
# ============================================================================
# make_kit.py : run-time kit copy without the withdrawn SRAM
# ============================================================================

"""Usage: make_kit.py OUT

Copies the IHP SG13G2 views and the layout platform into OUT, leaving out
every file of the withdrawn two-port SRAM. The copy is redone only when the
content of its sources or of this script changes.
"""

import hashlib
import os
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_withdrawn  # noqa: E402

WITHDRAWN = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
STAMP = "kit.sha256"


def sources():
    """{folder in the copy: source folder}."""
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    return {"ihp-sg13g2/libs.ref": pdk, "platform": platform}


def wanted(relative):
    parts = relative.parts
    if WITHDRAWN in relative.name:
        return False

    # Data sheets are not read by any tool
    if "doc" in parts:
        return False

    # The platform's update script copies every kit SRAM into the platform,
    # the withdrawn one included, so it has no place in this copy.
    if relative.name == "sg13g2_update.py":
        return False
    return True


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def plan():
    """[(copy path, source path)] and the manifest text that stamps them."""
    entries = []
    for target, source in sources().items():
        if not source.is_dir():
            sys.exit(f"make_kit: {source} is missing")
        for path in sorted(source.rglob("*")):
            relative = path.relative_to(source)
            if (path.is_file() or path.is_symlink()) and wanted(relative):
                entries.append((Path(target) / relative, path))

    lines = [f"{sha256(__file__)}  flow/make_kit.py"]
    for copy, source in entries:
        if source.is_symlink():
            lines.append(f"link:{os.readlink(source)}  {copy}")
        else:
            lines.append(f"{sha256(source)}  {copy}")
    return entries, "\n".join(lines) + "\n"


def up_to_date(out, manifest, entries):
    stamp = out / STAMP
    if not stamp.is_file() or stamp.read_text() != manifest:
        return False
    return all((out / copy).is_symlink() or (out / copy).is_file() and (out / copy).stat().st_size == source.stat().st_size
               for copy, source in entries)


def build(out, manifest, entries):
    fresh = out.with_name(out.name + ".new")
    shutil.rmtree(fresh, ignore_errors=True)
    for copy, source in entries:
        target = fresh / copy
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_symlink():
            os.symlink(os.readlink(source), target)
        else:
            shutil.copyfile(source, target)

    # Verify before the copy replaces the old one
    left = sorted(str(path.relative_to(fresh)) for path in fresh.rglob(f"*{WITHDRAWN}*"))
    found = check_withdrawn.scan([fresh])
    if left or found.hits:
        for name in left:
            print(f"make_kit: {name} is a file of the withdrawn macro", file=sys.stderr)
        for hit in found.hits:
            print(f"make_kit: {hit}", file=sys.stderr)
        sys.exit(1)

    (fresh / STAMP).write_text(manifest)
    old = out.with_name(out.name + ".old")
    shutil.rmtree(old, ignore_errors=True)
    if out.exists():
        out.rename(old)
    fresh.rename(out)
    shutil.rmtree(old, ignore_errors=True)
    print(f"make_kit: {len(entries)} files in {out}, checked {found.files}, none of {WITHDRAWN}")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    entries, manifest = plan()
    if up_to_date(out, manifest, entries):
        print(f"make_kit: {out} is up to date")
        return
    build(out, manifest, entries)


if __name__ == "__main__":
    main()
