import sys
import tomllib

config_path, generated_path = sys.argv[1:3]

with open(config_path, "rb") as handle:
    config = tomllib.load(handle)
with open(generated_path, "rb") as handle:
    generated = tomllib.load(handle)

committed = config.get("power", {}).get("sources", {})
fresh = generated.get("sources", {})
if not fresh:
    sys.exit(f"BUMP SOURCES FAIL: {generated_path} holds no feed points")

failed = False
for net in sorted(set(committed) | set(fresh)):
    old = committed.get(net, [])
    new = fresh.get(net, [])
    if old != new:
        failed = True
        print(f"BUMP SOURCES FAIL: {net} has {len(old)} feed points in {config_path}, "
              f"the layout gives {len(new)}, and they differ")
    else:
        print(f"{net}: {len(new)} feed points match the layout")

if failed:
    sys.exit(1)
print("BUMP SOURCES PASS")
