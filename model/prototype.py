import argparse
from pathlib import Path

from rssi_model import coefficient_words, design_prototype


def main():
    parser = argparse.ArgumentParser(description="Write the default prototype as 512 coefficient words.")
    parser.add_argument("output", nargs="?", default="build/model/coefficients.hex")
    parser.add_argument("--beta", type=float, default=8.0, help="Kaiser window parameter")
    arguments = parser.parse_args()

    words = coefficient_words(design_prototype(arguments.beta))
    path = Path(arguments.output)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{word:08x}\n" for word in words))


if __name__ == "__main__":
    main()
