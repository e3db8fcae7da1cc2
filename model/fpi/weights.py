# Weight and blend arithmetic

from .formats import CHANNELS, EMPTY_DISTANCE, feature_channels

ONE = 1 << 16


def reciprocal(value):
    if value < 1 or value >= 1 << 26:
        raise ValueError("reciprocal of %d is outside 1 to 2^26 - 1" % value)
    exponent = value.bit_length() - 1
    if exponent >= 15:
        normalized = value >> (exponent - 15)
    else:
        normalized = value << (15 - exponent)
    return (1 << 31) // normalized, exponent


def is_empty(entry):
    return entry[0] == EMPTY_DISTANCE


def weights(best):
    if is_empty(best[0]):
        return [0, 0, 0]
    scaled = []
    nearest_exponent = None
    for entry in best:
        if is_empty(entry):
            scaled.append(0)
            continue
        quotient, exponent = reciprocal(max(entry[0], 1))
        if nearest_exponent is None:
            nearest_exponent = exponent
        scaled.append(quotient >> (exponent - nearest_exponent))
    total_quotient, total_exponent = reciprocal(sum(scaled))
    rounding = 1 << (total_exponent - 1)
    second = (scaled[1] * total_quotient + rounding) >> total_exponent
    third = (scaled[2] * total_quotient + rounding) >> total_exponent
    return [ONE - second - third, second, third]


def blend(best, weight, feature_of):
    rows = [feature_channels(feature_of(entry[1])) if not is_empty(entry) else [0] * CHANNELS
            for entry in best]
    channels = []
    for channel in range(CHANNELS):
        total = sum(weight[i] * rows[i][channel] for i in range(3))
        channels.append(max(-128, min(127, (total + 32768) >> 16)))
    return channels


def result(best, error, feature_of):
    """Return the result data as channel values and the error bit."""
    if is_empty(best[0]):
        return [0] * CHANNELS, True
    return blend(best, weights(best), feature_of), error
