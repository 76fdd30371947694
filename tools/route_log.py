import re

# global route passes
FIRST_ROUTES = re.compile(r"Overflow of the first routes")
EXTRA_ITERATION = re.compile(r"Start extra iteration (\d+)/")
ITERATION_OVERFLOW = re.compile(r"\] Overflow: (\d+) tracks")
RULE_DISABLED = re.compile(r"Disabled NDR .*for net: (\S+)")
WROTE = re.compile(r"wrote (\S+)")

# overflow line after each route
OVERFLOW_CODE = re.compile(r"GRT-9010\]")
OVERFLOW = re.compile(r"GRT-9010\] (.*)")
OVERFLOW_TRACKS = re.compile(r"by (\d+) tracks?")
OVERFLOW_EXCEEDS = re.compile(r"exceed")
NO_SHORT_EDGES = re.compile(r"all have free tracks")
SHORT_EDGES = re.compile(r"(\d+) (?:of them )?(?:ha(?:ve|s) no free tracks?|are short of tracks)")

# tightest area
TIGHTEST = re.compile(r"GRT-9011\] (.*)")
FULL_SHARE = re.compile(r"GRT-9011\] .*?([\d.]+)% of the die is above 100%")

# congestion table, by layer and total
LAYER_ROW = re.compile(r"(\w+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")
TOTAL_ROW = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", re.M)

# congestion report entries, whole or split at ENTRY_START
ENTRY_START = "violation type: "
ENTRY = re.compile(r"violation type: (\w+) congestion\s+srcs: (.*?)\n\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
ENTRY_BODY = re.compile(r"(Horizontal|Vertical) congestion\s+srcs:(.*?)\s+comment: capacity:\d+ usage:\d+ congestion:(\d+)\s+"
                        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+\s*", re.S)


def entry_nets(sources):
    return [source[4:] for source in sources.split() if source.startswith("net:")]
