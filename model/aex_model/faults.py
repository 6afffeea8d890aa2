from .constants import STATUS_FAIL, STATUS_OK


def _earlier_on_word(operations, index):
    word = operations[index].word
    for earlier in range(index - 1, -1, -1):
        if operations[earlier].word == word:
            return earlier
    raise ValueError(f"operation {index} has no earlier operation on word {word}")


def wrong_old(index, value):
    def apply(operations, responses):
        responses[index] = responses[index].altered(old=value)
        return responses
    return apply


def stale_old(index, stale_version=False):
    # The response carries the value that the previous operation on the word saw
    def apply(operations, responses):
        earlier = responses[_earlier_on_word(operations, index)]
        if stale_version:
            responses[index] = responses[index].altered(old=earlier.old, version=earlier.version)
        else:
            responses[index] = responses[index].altered(old=earlier.old)
        return responses
    return apply


def rotate_old(indices, with_versions=False):
    # Response indices[k] gets the old value of indices[k + 1], the last gets the first's
    def apply(operations, responses):
        originals = [responses[index] for index in indices]
        for position, index in enumerate(indices):
            source = originals[(position + 1) % len(indices)]
            if with_versions:
                responses[index] = responses[index].altered(old=source.old, version=source.version)
            else:
                responses[index] = responses[index].altered(old=source.old)
        return responses
    return apply


def exchange_old(first, second, with_versions=False):
    return rotate_old([first, second], with_versions)


def flip_status(index):
    def apply(operations, responses):
        status = responses[index].status
        responses[index] = responses[index].altered(
            status=STATUS_FAIL if status == STATUS_OK else STATUS_OK)
        return responses
    return apply


def drop(index):
    def apply(operations, responses):
        responses[index] = None
        return responses
    return apply


def combine(*faults):
    def apply(operations, responses):
        for fault in faults:
            responses = fault(operations, responses)
        return responses
    return apply
