import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import rssi_model


def main():
    passed = 0
    failed = 0
    with open(sys.argv[1]) as bins:
        for line in bins:
            acc, frames, rsrp, rssi, rsrq = (int(word) for word in line.split())
            expected_rssi = rssi_model.rssi(acc, frames)
            expected_rsrq = rssi_model.rsrq(rsrp, expected_rssi)
            if (rssi, rsrq) == (expected_rssi, expected_rsrq):
                passed += 1
            else:
                failed += 1
                if failed <= 10:
                    print(f"acc {acc} F {frames} R {rsrp}: bench {rssi} {rsrq}, model {expected_rssi} {expected_rsrq}")
    if passed + failed == 0:
        failed = 1
        print("no bins in", sys.argv[1])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
