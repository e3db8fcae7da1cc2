# Configuration load streams

from .formats import BANK_ROWS, FEATURE_ROWS, TILES, feature_row
from .packets import (BEGIN, COMMIT, NOP, LoadUnit, bank_packet, control_packet, feature_packet,
                      tree_packet)


def feature_packets(features):
    """Write the feature rows of points 0 to N-1, at most one packet per macro."""
    beats = []
    for macro in range((len(features) + FEATURE_ROWS - 1) // FEATURE_ROWS):
        first = macro * FEATURE_ROWS
        rows = [feature_row(channels) for channels in features[first:first + FEATURE_ROWS]]
        beats += feature_packet(macro, 0, rows)
    return beats


def configuration(tree, features, banks=None):
    """Return BEGIN, every bank, the features and the tree, then COMMIT."""
    images = banks if banks is not None else tree.banks
    beats = control_packet(BEGIN)
    for tile in range(TILES):
        beats += bank_packet(tile, 0, list(images[tile][:BANK_ROWS]))
    beats += feature_packets(features)
    beats += tree_packet(tree.words)
    beats += control_packet(COMMIT)
    return beats


def first_load(tree, features, banks=None):
    return control_packet(NOP) + configuration(tree, features, banks)


def apply_stream(beats):
    unit = LoadUnit()
    for tlast, data in beats:
        unit.beat(tlast, data)
    return unit
