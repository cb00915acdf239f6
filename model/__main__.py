# Model command line

import argparse
import sys

from . import rs
from .header import hec_ok, make_header
from .scrambler import keystream_words


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    header = commands.add_parser("header", help="header word for an ONU-ID and Ind")
    header.add_argument("onu_id", type=lambda text: int(text, 0))
    header.add_argument("ind", type=lambda text: int(text, 0), nargs="?", default=0)

    check = commands.add_parser("check", help="check the HEC of a header word")
    check.add_argument("word", type=lambda text: int(text, 16))

    key = commands.add_parser("keystream", help="keystream words for a seed")
    key.add_argument("seed", type=lambda text: int(text, 0))
    key.add_argument("count", type=int, nargs="?", default=4)

    encode = commands.add_parser("encode", help="codeword for hex data bytes")
    encode.add_argument("data")

    decode = commands.add_parser("decode", help="decode a hex codeword")
    decode.add_argument("codeword")

    options = parser.parse_args(arguments)

    if options.command == "header":
        print(f"{make_header(options.onu_id, options.ind):08x}")
    elif options.command == "check":
        print("hec ok" if hec_ok(options.word) else "hec bad")
    elif options.command == "keystream":
        for word in keystream_words(options.seed, options.count):
            print(f"{word:08x}")
    elif options.command == "encode":
        print(rs.encode(bytes.fromhex(options.data)).hex())
    else:
        result = rs.decode(bytes.fromhex(options.codeword))
        print(f"status {result.status} degree {result.degree} roots {result.roots}")
        for position, value in result.errors:
            print(f"error {position} {value:02x}")
        print(result.corrected.hex())
    return 0


if __name__ == "__main__":
    sys.exit(main())
