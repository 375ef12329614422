#!/usr/bin/env python3
"""Write a copy of the RTL with the reset of the flops behind tbl_valid removed, for the reset check's self-test.

tbl_valid is slot_done[head_slot] in rtl/streamer.v. The copy of streamer.v loses the line
that clears slot_done in its reset branch, so slot_done starts and stays unknown: a pop is
unknown while tbl_valid is, and nothing else writes the flags without a table beat. (The flop
behind desc_valid would not do: with desc_ready held high it clears itself one cycle after
the reset.) Writes OUT/streamer.v and OUT/files.f, the project's file list with the copy in
place of rtl/streamer.v.
"""

import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_tbl_valid_reset.py FILE_LIST OUT_DIR")
    file_list, out_dir = sys.argv[1], sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)
    base = os.path.dirname(file_list)

    entries = [line.strip() for line in open(file_list) if line.strip() and not line.strip().startswith("//")]
    source = next((entry for entry in entries if os.path.basename(entry) == "streamer.v"), None)
    if source is None:
        sys.exit(f"streamer.v is not in {file_list}")
    path = source if os.path.exists(source) else os.path.join(base, source)

    lines = open(path).read().split("\n")
    targets = [index for index, line in enumerate(lines) if line.strip() == "slot_done <= 4'd0;"]
    if len(targets) != 1:
        sys.exit(f"expected one reset of slot_done in {path}, found {len(targets)}")
    del lines[targets[0]]
    copy = os.path.join(out_dir, "streamer.v")
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))

    with open(os.path.join(out_dir, "files.f"), "w") as handle:
        for entry in entries:
            if entry == source:
                handle.write(copy + "\n")
            else:
                handle.write((entry if os.path.exists(entry) else os.path.join(base, entry)) + "\n")
    print(f"DAMAGED {path} line {targets[0] + 1}: reset of slot_done (behind tbl_valid) removed, copy in {copy}")


if __name__ == "__main__":
    main()
