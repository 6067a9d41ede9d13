import re

ESCAPE = re.compile(r"\\(.)")


def read_text(path, fail):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# Netlist names are escaped identifiers and report tables may escape brackets, so both drop every
# backslash before they are compared.
def plain(name):
    return ESCAPE.sub(r"\1", name)
