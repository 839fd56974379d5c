#!/usr/bin/env python3
"""Print a sign-off configuration's settings with its includes merged, as sorted JSON.

Two configurations whose output is equal hold the same settings, wherever each key is written.
"""
import argparse
import json
import sys
import tomllib


def load(path, seen):
    if path in seen:
        sys.exit(f"merged_config: {path} is included twice")
    seen.add(path)
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    includes = settings.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    merged = {}
    for include in includes:
        merge(merged, load(include, seen), include)
    merge(merged, settings, path)
    return merged


def merge(into, settings, source):
    for key, value in settings.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value, source)
        elif isinstance(value, list) and isinstance(into[key], list):
            into[key] = into[key] + value
        else:
            sys.exit(f"merged_config: {source} sets {key} a second time")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    args = parser.parse_args()
    print(json.dumps(load(args.config, set()), sort_keys=True, indent=1))


if __name__ == "__main__":
    main()
