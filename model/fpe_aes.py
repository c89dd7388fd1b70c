ROUNDS = 14
MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1


def gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def gf_inverse(a):
    # a^254 is the inverse in GF(2^8), and maps 0 to 0 as the s-box needs
    result = 1
    power = a
    exponent = 254
    while exponent:
        if exponent & 1:
            result = gf_multiply(result, power)
        power = gf_multiply(power, power)
        exponent >>= 1
    return result


def build_sbox():
    table = []
    for value in range(256):
        inverse = gf_inverse(value)
        affine = 0x63
        for shift in range(5):
            affine ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        table.append(affine)
    return table


SBOX = build_sbox()
INV_SBOX = [0] * 256
for _index, _value in enumerate(SBOX):
    INV_SBOX[_value] = _index

RCON = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40]


def rot_word(word):
    return ((word << 8) | (word >> 24)) & MASK32


def sub_word(word):
    return ((SBOX[word >> 24] << 24) | (SBOX[(word >> 16) & 0xFF] << 16)
            | (SBOX[(word >> 8) & 0xFF] << 8) | SBOX[word & 0xFF])


def expansion_term(index, previous):
    # the word that w[index - 8] is combined with to give w[index]
    if index % 8 == 0:
        return sub_word(rot_word(previous)) ^ (RCON[index // 8 - 1] << 24)
    if index % 8 == 4:
        return sub_word(previous)
    return previous


def key_words(key):
    if len(key) != 32:
        raise ValueError("AES-256 key must be 32 bytes")
    return [int.from_bytes(key[4 * n:4 * n + 4], "big") for n in range(8)]


def words_to_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


def expand_key(key):
    words = key_words(key)
    for index in range(8, 4 * (ROUNDS + 1)):
        words.append(words[index - 8] ^ expansion_term(index, words[index - 1]))
    return words


def round_keys(key):
    words = expand_key(key)
    return [words_to_bytes(words[4 * r:4 * r + 4]) for r in range(ROUNDS + 1)]


def decrypt_start(key):
    """Round keys 13 and 14 (w[52] to w[59]), as stored in the decrypt key memory."""
    return words_to_bytes(expand_key(key)[52:60])


# key state, one step a round
def key_slide_forward(window, base):
    """Window w[base + 4] to w[base + 11] from the window w[base] to w[base + 7]."""
    added = []
    previous = window[7]
    for offset in range(4):
        previous = window[offset] ^ expansion_term(base + 8 + offset, previous)
        added.append(previous)
    return window[4:] + added


def key_slide_backward(window, base):
    """Window w[base - 4] to w[base + 3] from the window w[base] to w[base + 7]."""
    known = {base + offset: word for offset, word in enumerate(window)}
    for index in range(base + 7, base + 3, -1):
        known[index - 8] = known[index] ^ expansion_term(index, known[index - 1])
    return [known[index] for index in range(base - 4, base + 4)]


def backward_round_keys(start):
    """Round keys 14 down to 0, run backward from the decrypt start."""
    if len(start) != 32:
        raise ValueError("decrypt start must be 32 bytes")
    window = [int.from_bytes(start[4 * n:4 * n + 4], "big") for n in range(8)]
    base = 52
    yield words_to_bytes(window[4:8])
    while base:
        yield words_to_bytes(window[0:4])
        window = key_slide_backward(window, base)
        base -= 4
    yield words_to_bytes(window[0:4])


# round functions
def sub_bytes(state):
    return [SBOX[b] for b in state]


def inv_sub_bytes(state):
    return [INV_SBOX[b] for b in state]


def shift_rows(state):
    return [state[row + 4 * ((column + row) % 4)] for column in range(4) for row in range(4)]


def inv_shift_rows(state):
    return [state[row + 4 * ((column - row) % 4)] for column in range(4) for row in range(4)]


def mix_columns(state):
    result = []
    for column in range(4):
        a0, a1, a2, a3 = state[4 * column:4 * column + 4]
        result += [
            gf_multiply(a0, 2) ^ gf_multiply(a1, 3) ^ a2 ^ a3,
            a0 ^ gf_multiply(a1, 2) ^ gf_multiply(a2, 3) ^ a3,
            a0 ^ a1 ^ gf_multiply(a2, 2) ^ gf_multiply(a3, 3),
            gf_multiply(a0, 3) ^ a1 ^ a2 ^ gf_multiply(a3, 2),
        ]
    return result


def inv_mix_columns(state):
    result = []
    for column in range(4):
        a0, a1, a2, a3 = state[4 * column:4 * column + 4]
        result += [
            gf_multiply(a0, 14) ^ gf_multiply(a1, 11) ^ gf_multiply(a2, 13) ^ gf_multiply(a3, 9),
            gf_multiply(a0, 9) ^ gf_multiply(a1, 14) ^ gf_multiply(a2, 11) ^ gf_multiply(a3, 13),
            gf_multiply(a0, 13) ^ gf_multiply(a1, 9) ^ gf_multiply(a2, 14) ^ gf_multiply(a3, 11),
            gf_multiply(a0, 11) ^ gf_multiply(a1, 13) ^ gf_multiply(a2, 9) ^ gf_multiply(a3, 14),
        ]
    return result


def add_round_key(state, key):
    return [a ^ b for a, b in zip(state, key)]


def check_block(block):
    if len(block) != 16:
        raise ValueError("AES block must be 16 bytes")


# cipher
def encrypt_block(key, block):
    check_block(block)
    keys = round_keys(key)
    state = add_round_key(list(block), keys[0])
    for round_number in range(1, ROUNDS):
        state = mix_columns(shift_rows(sub_bytes(state)))
        state = add_round_key(state, keys[round_number])
    state = shift_rows(sub_bytes(state))
    return bytes(add_round_key(state, keys[ROUNDS]))


def decrypt_block_from_start(start, block):
    """Inverse cipher whose round keys come from the decrypt start, run backward."""
    check_block(block)
    keys = backward_round_keys(start)
    state = add_round_key(list(block), next(keys))
    for _ in range(ROUNDS - 1):
        state = inv_sub_bytes(inv_shift_rows(state))
        state = inv_mix_columns(add_round_key(state, next(keys)))
    state = inv_sub_bytes(inv_shift_rows(state))
    return bytes(add_round_key(state, next(keys)))


def decrypt_block(key, block):
    return decrypt_block_from_start(decrypt_start(key), block)


# xts
def multiply_alpha(tweak):
    value = int.from_bytes(tweak, "little") << 1
    if value >> 128:
        value = (value & MASK128) ^ 0x87
    return value.to_bytes(16, "little")


def tweak_value(tweak_key, unit, block_number):
    """T = AES-256-Enc(K2, i) times alpha^j, i as a 16-byte little-endian number."""
    tweak = encrypt_block(tweak_key, unit.to_bytes(16, "little"))
    for _ in range(block_number):
        tweak = multiply_alpha(tweak)
    return tweak


def xor_bytes(first, second):
    return bytes(a ^ b for a, b in zip(first, second))


def xts_encrypt_block(data_key, tweak, block):
    return xor_bytes(encrypt_block(data_key, xor_bytes(block, tweak)), tweak)


def xts_decrypt_block(data_start, tweak, block):
    return xor_bytes(decrypt_block_from_start(data_start, xor_bytes(block, tweak)), tweak)


def xts_data_unit(key1, key2, unit, data, encrypt):
    """Whole blocks of one data unit, without ciphertext stealing."""
    if len(data) % 16:
        raise ValueError("data unit must be whole 16-byte blocks")
    start = key1 if encrypt else decrypt_start(key1)
    result = b""
    tweak = tweak_value(key2, unit, 0)
    for offset in range(0, len(data), 16):
        block = data[offset:offset + 16]
        if encrypt:
            result += xts_encrypt_block(start, tweak, block)
        else:
            result += xts_decrypt_block(start, tweak, block)
        tweak = multiply_alpha(tweak)
    return result
