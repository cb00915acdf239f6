"""Bettong-FEC reference model."""

from . import gf, rs
from .burst import (
    DEFAULT_DELIMITER,
    DEFAULT_PREAMBLE,
    Burst,
    LineBuilder,
    Placement,
    build_burst,
    codeword_lengths,
    payload_length,
    random_errors,
)
from .header import bch_remainder, hec_ok, make_header, split_header
from .lane import (
    COUNTER_ADDRESSES,
    COUNTERS,
    BurstRecord,
    Descriptor,
    HeaderEvent,
    LaneConfig,
    LaneModel,
    LaneReset,
    LaneResult,
    OutWord,
    pack_words,
    run_lane,
    search,
)
from .rs import Decoded, decode, encode, parity, syndromes
from .scrambler import keystream, keystream_words, scramble

__all__ = [
    "gf", "rs",
    "DEFAULT_DELIMITER", "DEFAULT_PREAMBLE", "Burst", "LineBuilder", "Placement",
    "build_burst", "codeword_lengths", "payload_length", "random_errors",
    "bch_remainder", "hec_ok", "make_header", "split_header",
    "COUNTER_ADDRESSES", "COUNTERS", "BurstRecord", "Descriptor", "HeaderEvent",
    "LaneConfig", "LaneModel", "LaneReset", "LaneResult", "OutWord", "pack_words",
    "run_lane", "search",
    "Decoded", "decode", "encode", "parity", "syndromes",
    "keystream", "keystream_words", "scramble",
]
