"""The flow settings of a level as the scripts in Python read them: every 'set ::env(NAME) VALUE' line, and
the lines of each settings file that a 'source FILE' line names, in order, so that a later line overrides an
earlier one as it does in Tcl. A compact outline's settings source the standard ones and set what differs."""
import os
import re


def read_settings(path, settings=None, seen=()):
    settings = {} if settings is None else settings
    if path in seen:
        raise ValueError(f"{path} sources itself")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            found = re.match(r"\s*set ::env\((\w+)\)\s+(.*?)\s*$", line)
            if found:
                settings[found[1]] = found[2].strip("{}\"")
                continue
            sourced = re.match(r"\s*source\s+(\S+)\s*$", line)
            if sourced:
                name = sourced[1]
                if "$" in name or "[" in name:
                    raise ValueError(f"{path}:{number}: a sourced settings file is named by its path alone")
                if not os.path.exists(name):
                    raise FileNotFoundError(f"{path}:{number}: {name} is not there")
                read_settings(name, settings, (*seen, path))
    return settings
