"""Reference model command line"""

import argparse
import random
import sys

from . import line, path, rs, traffic, transcode


def read_words(handle):
    words = []
    for text in handle:
        text = text.split("//")[0].split("#")[0]
        words.extend(int(token, 16) for token in text.split())
    return words


def describe(block):
    sync = transcode.sync_of(block)
    if sync == transcode.SYNC_DATA:
        return "data"
    if sync != transcode.SYNC_CONTROL:
        return "corrupt"
    if transcode.is_idle(block):
        return "idle"
    if block == transcode.ERROR_BLOCK:
        return "error"
    return f"type {transcode.type_of(block):02x}"


def command_stream(arguments):
    rng = random.Random(arguments.seed)
    errors = [int(count) for count in arguments.errors.split(",")] if arguments.errors else [0]
    blocks = traffic.stream(rng, line.BLOCKS_PER_CODEWORD * arguments.codewords)
    transmitter = path.Transmitter()

    # Encode, then add symbol errors to each codeword
    bits = [rng.getrandbits(1) for _ in range(arguments.offset)]
    for index in range(arguments.codewords):
        start = index * line.BLOCKS_PER_CODEWORD
        codeword = transmitter.codeword(blocks[start:start + line.BLOCKS_PER_CODEWORD])
        for position in rng.sample(range(rs.CODEWORD_SYMBOLS), errors[index % len(errors)]):
            codeword[position] ^= rng.randrange(1, 1 << 10)
        bits.extend(line.symbols_to_bits(codeword))

    # Pad the tail to a whole word
    bits.extend([0] * (-len(bits) % line.WORD_BITS))
    for word in line.bits_to_words(bits):
        print(f"{word:016x}")


def command_decode(arguments):
    handle = sys.stdin if arguments.file == "-" else open(arguments.file)
    with handle:
        words = read_words(handle)
    print(f"decoding {len(words)} words, lock_good {arguments.lock_good}, lock_bad {arguments.lock_bad}")

    receiver = path.Receiver(arguments.lock_good, arguments.lock_bad)
    print("codeword  start bit  epoch  locked  verdict        errors  reason")
    for codeword in receiver.push(words):
        result = codeword.result
        verdict = "uncorrectable" if result.uncorrectable else "correctable"
        row = (f"{codeword.index:8d}  {codeword.start:9d}  {codeword.tag.epoch:5d}  "
               f"{int(codeword.tag.locked):6d}  {verdict:13s}  {result.error_count:6d}  {result.reason}")
        print(row.rstrip())
        if arguments.blocks and codeword.tag.locked:
            for index, block in enumerate(codeword.marked):
                print(f"          block {index:2d}  {block:017x}  {describe(block)}")
    print(f"locked at end: {int(receiver.lock.locked)}")


def main():
    parser = argparse.ArgumentParser(prog="python3 -m rtm_model")
    commands = parser.add_subparsers(dest="command", required=True)

    stream = commands.add_parser("stream", help="write a line stream of 64-bit words in hex")
    stream.add_argument("--codewords", type=int, default=8)
    stream.add_argument("--offset", type=int, default=0, help="random bits sent ahead of the first codeword")
    stream.add_argument("--errors", default="", help="symbol errors per codeword, comma separated and repeated")
    stream.add_argument("--seed", type=int, default=1)
    stream.set_defaults(run=command_stream)

    decode = commands.add_parser("decode", help="frame, decode and lock on a stream of 64-bit words")
    decode.add_argument("file", help="hex words, bit 0 first on the line, or - for standard input")
    decode.add_argument("--lock-good", type=int, default=3)
    decode.add_argument("--lock-bad", type=int, default=3)
    decode.add_argument("--blocks", action="store_true", help="list the 66b blocks of each codeword framed while locked")
    decode.set_defaults(run=command_decode)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
