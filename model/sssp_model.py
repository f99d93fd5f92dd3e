"""Functional model of the Soldotna-SSSP tile's delta-stepping.

The model takes a graph in the tile's CSR form, a source and delta_log2, and
runs delta-stepping bucket by bucket with a light and a heavy phase, as the
tile does. It returns the final distances, the number of vertices settled in
each bucket, the relaxation count of an ideal run and the error bits that a
run must raise. It has no notion of cycles.

The ideal relaxation count relaxes the light edges of every vertex of bucket
j once and its heavy edges once, so it is the sum of the out-degrees of all
reached vertices. The hardware may relax more, because a vertex whose
distance improves within its bucket is popped again, and a head vertex that is
also in a list is popped twice. RELAX_TOTAL is therefore at least the ideal
count, never below it.
"""

import heapq

VERTICES = 32768
SLICES = 8
SLICE_VERTICES = 4096
UNREACHED = 0xFFFFFFFF
SUM_LIMIT = 0xFFFFFFFE

ERROR_SUM_OVERFLOW = 1
ERROR_DEST_RANGE = 2
ERROR_RSP_ORPHAN = 4


def edge_word(destination, weight):
    return ((weight & 0xFF) << 24) | (destination & 0xFFFFFF)


def edge_fields(word):
    return word & 0xFFFFFF, (word >> 24) & 0xFF


def slice_of(vertex):
    return (vertex >> 12) & 7


class Graph:
    """CSR graph: a row table of VERTICES + 1 offsets and a list of edge words."""

    def __init__(self, row, edges):
        if len(row) != VERTICES + 1:
            raise ValueError("row table needs %d words" % (VERTICES + 1))
        for vertex in range(VERTICES):
            if row[vertex] > row[vertex + 1]:
                raise ValueError("row table falls at vertex %d" % vertex)
        if row[VERTICES] > len(edges):
            raise ValueError("row table points past the edge list")
        self.row = list(row)
        self.edges = list(edges)

    @classmethod
    def from_adjacency(cls, adjacency, first_edge=0):
        """Build CSR from {vertex: [(destination, weight), ...]} in vertex order.

        Edge numbers start at first_edge. The words below it are placeholders
        that belong to no vertex and are never placed in memory.
        """
        row = [0] * (VERTICES + 1)
        edges = [0] * first_edge
        for vertex in range(VERTICES):
            row[vertex] = len(edges)
            for destination, weight in adjacency.get(vertex, ()):
                edges.append(edge_word(destination, weight))
        row[VERTICES] = len(edges)
        return cls(row, edges)

    def out_edges(self, vertex):
        for index in range(self.row[vertex], self.row[vertex + 1]):
            yield edge_fields(self.edges[index])

    def degree(self, vertex):
        return self.row[vertex + 1] - self.row[vertex]


class Result:
    def __init__(self):
        self.distance = [UNREACHED] * VERTICES
        self.settled_per_bucket = {}
        self.relax_ideal = 0
        self.relax_per_slice = [0] * SLICES
        self.error = 0
        self.slice_error = [0] * SLICES
        self.last_bucket = 0
        self.bucket_bound = 0
        self.reached = 0

    def max_distance(self):
        reached = [d for d in self.distance if d != UNREACHED]
        return max(reached) if reached else 0


def _usable(destination, distance, weight):
    if destination >> 15:
        return False
    return distance + weight <= SUM_LIMIT


def delta_step(graph, source, delta_log2):
    """Run delta-stepping from tile vertex source and return a Result."""
    if not 0 <= source < VERTICES:
        raise ValueError("source out of range")
    if not 0 <= delta_log2 <= 31:
        raise ValueError("delta_log2 out of range")
    delta = 1 << delta_log2

    distance = [UNREACHED] * VERTICES
    buckets = {}

    def improve(vertex, value):
        old = distance[vertex]
        if value >= old:
            return
        if old != UNREACHED:
            members = buckets.get(old >> delta_log2)
            if members is not None:
                members.discard(vertex)
        distance[vertex] = value
        buckets.setdefault(value >> delta_log2, set()).add(vertex)

    def relax(vertex, heavy):
        for destination, weight in graph.out_edges(vertex):
            if (weight >= delta) != heavy:
                continue
            if _usable(destination, distance[vertex], weight):
                improve(destination, distance[vertex] + weight)

    result = Result()
    improve(source, 0)

    # bucket loop
    while True:
        pending = [j for j, members in buckets.items() if members]
        if not pending:
            break
        bucket = min(pending)
        settled = set()

        # light phase
        while buckets.get(bucket):
            popped = sorted(buckets.pop(bucket))
            for vertex in popped:
                settled.add(vertex)
                relax(vertex, heavy=False)

        # heavy phase
        for vertex in sorted(settled):
            relax(vertex, heavy=True)

        result.settled_per_bucket[bucket] = len(settled)
        result.last_bucket = bucket

    result.distance = distance
    _account(graph, delta_log2, result)
    return result


def _account(graph, delta_log2, result):
    """Fill in the relaxation counts, error bits and the bucket bound."""
    bound = result.last_bucket
    for vertex in range(VERTICES):
        start = result.distance[vertex]
        if start == UNREACHED:
            continue
        result.reached += 1
        owner = slice_of(vertex)
        result.relax_ideal += graph.degree(vertex)
        result.relax_per_slice[owner] += graph.degree(vertex)

        # A pop may carry any distance of the vertex's bucket, so the
        # highest bucket a relaxation can name comes from the bucket's top.
        top = (((start >> delta_log2) + 1) << delta_log2) - 1
        for destination, weight in graph.out_edges(vertex):
            if destination >> 15:
                result.slice_error[owner] |= ERROR_DEST_RANGE
                continue
            if start + weight > SUM_LIMIT:
                result.slice_error[owner] |= ERROR_SUM_OVERFLOW
                continue
            bound = max(bound, min(top + weight, SUM_LIMIT) >> delta_log2)
    result.bucket_bound = bound
    for bits in result.slice_error:
        result.error |= bits


def dijkstra(graph, source):
    """Reference distances by Dijkstra, for cross-checking delta_step."""
    distance = [UNREACHED] * VERTICES
    distance[source] = 0
    heap = [(0, source)]
    while heap:
        value, vertex = heapq.heappop(heap)
        if value != distance[vertex]:
            continue
        for destination, weight in graph.out_edges(vertex):
            if not _usable(destination, value, weight):
                continue
            if value + weight < distance[destination]:
                distance[destination] = value + weight
                heapq.heappush(heap, (value + weight, destination))
    return distance
