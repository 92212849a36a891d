"""Edit list of a metal-only fix, read by the same rules as flow/eco_metal/edit.tcl."""

import collections

# One edit a line, tab-separated: new_net NET INST PIN, join INST PIN NET or
# move INST PIN NET. Blank lines and lines that start with '#' are skipped.
KINDS = ("new_net", "join", "move")

Edit = collections.namedtuple("Edit", "line kind instance pin net")


class EditListError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# The stage finds a name with or without the DEF's escapes, so both forms
# stand for the same object, and names are kept without them
def read_edits(path):
    edits = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\r\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[0] not in KINDS or "" in fields:
                raise EditListError(f"{path}:{number}: not a tab-separated edit: {line}")
            if fields[0] == "new_net":
                net, instance, pin = fields[1:]
            else:
                instance, pin, net = fields[1:]
            edits.append(Edit(number, fields[0], plain(instance), pin, plain(net)))
    if not edits:
        raise EditListError(f"{path} holds no edit")
    return edits
