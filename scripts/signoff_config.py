# Sign-off configuration reader

import os
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def load(path):
    """A configuration with its included files: tables merged, arrays of tables joined."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        part = load(os.path.join(ROOT, name))
        for key, value in part.items():
            if key not in config:
                config[key] = value
            elif isinstance(value, list) and isinstance(config[key], list):
                config[key] = config[key] + value
            elif isinstance(value, dict) and isinstance(config[key], dict):
                config[key] = value | config[key]
    return config
